// Register port

module sarod_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_reset_seen_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  logic        port_request;
  logic        request_level;
  logic        held_we;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;
  logic        completion_seen;
  logic        idle_seen;
  logic        irq_seen;
  logic        accept;
  logic        request_rst_n;

  logic        request_seen;
  logic        core_idle;
  logic        completion_level;
  logic [31:0] read_hold;

  // register clock side

  // Register reg_req before use. The extra cycle keeps an access from completing
  // in the core within two reg_clk cycles of its request, so a rst_n asserted by
  // then always finds the request still waiting.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_request <= 1'b0;
    end else begin
      port_request <= reg_req;
    end
  end

  // take a request only with the core side idle and the completion low
  assign accept = !request_level && !reg_ack && port_request && idle_seen && !completion_seen;

  // Clear the request level and the completion crossing with either reset. A
  // completion raised before a core reset is then never taken, and a request
  // that is still up is carried out again once the core reset ends.
  assign request_rst_n = reg_rst_n & core_reset_seen_n;

  always_ff @(posedge reg_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request_level <= 1'b0;
    end else if (request_level) begin
      if (completion_seen) begin
        request_level <= 1'b0;
      end
    end else if (accept) begin
      request_level <= 1'b1;
    end
  end

  // acknowledge a completion that the request level still waits for
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (request_level && completion_seen) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_hold;
    end else if (reg_ack && !port_request) begin
      reg_ack <= 1'b0;
    end
  end

  // hold the access for the core while the request is up
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // synchronize the completion level
  sarod_sync u_completion_sync (
    .clk   (reg_clk),
    .rst_n (request_rst_n),
    .d     (completion_level),
    .q     (completion_seen)
  );

  // reset the idle level to busy
  sarod_sync #(
    .RESET_VALUE (1'b0)
  ) u_idle_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_idle),
    .q     (idle_seen)
  );

  // Leave the interrupt synchronizer without reset, so that reg_irq returns on
  // the first edge after the port reset is released.
  sarod_sync u_irq_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (irq),
    .q     (irq_seen)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_seen;
    end
  end

  // core clock side

  // synchronize the request level
  sarod_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // run one access per request level, then wait for the level to fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_idle <= 1'b1;
      access_valid <= 1'b0;
      completion_level <= 1'b0;
    end else if (core_idle) begin
      if (request_seen) begin
        core_idle <= 1'b0;
        access_valid <= 1'b1;
      end
    end else if (access_valid) begin
      if (access_done) begin
        access_valid <= 1'b0;
        completion_level <= 1'b1;
      end
    end else if (!request_seen) begin
      completion_level <= 1'b0;
      core_idle <= 1'b1;
    end
  end

  // keep the read data still while the completion level is up
  always_ff @(posedge clk) begin
    if (access_valid && access_done) begin
      read_hold <= access_rdata;
    end
  end

  assign access_we = held_we;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

endmodule
