// Sarod-HDR top level

module sarod_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] sensor0_long_tdata,
  input  logic        sensor0_long_tvalid,
  input  logic        sensor0_long_tuser,
  input  logic        sensor0_long_tlast,
  input  logic [15:0] sensor0_short_tdata,
  input  logic        sensor0_short_tvalid,
  input  logic        sensor0_short_tuser,
  input  logic        sensor0_short_tlast,

  input  logic [15:0] sensor1_long_tdata,
  input  logic        sensor1_long_tvalid,
  input  logic        sensor1_long_tuser,
  input  logic        sensor1_long_tlast,
  input  logic [15:0] sensor1_short_tdata,
  input  logic        sensor1_short_tvalid,
  input  logic        sensor1_short_tuser,
  input  logic        sensor1_short_tlast,

  input  logic [15:0] sensor2_long_tdata,
  input  logic        sensor2_long_tvalid,
  input  logic        sensor2_long_tuser,
  input  logic        sensor2_long_tlast,
  input  logic [15:0] sensor2_short_tdata,
  input  logic        sensor2_short_tvalid,
  input  logic        sensor2_short_tuser,
  input  logic        sensor2_short_tlast,

  input  logic [15:0] sensor3_long_tdata,
  input  logic        sensor3_long_tvalid,
  input  logic        sensor3_long_tuser,
  input  logic        sensor3_long_tlast,
  input  logic [15:0] sensor3_short_tdata,
  input  logic        sensor3_short_tvalid,
  input  logic        sensor3_short_tuser,
  input  logic        sensor3_short_tlast,

  output logic [23:0] merged0_tdata,
  output logic        merged0_tvalid,
  output logic        merged0_tuser,
  output logic        merged0_tlast,

  output logic [23:0] merged1_tdata,
  output logic        merged1_tvalid,
  output logic        merged1_tuser,
  output logic        merged1_tlast,

  output logic [23:0] merged2_tdata,
  output logic        merged2_tvalid,
  output logic        merged2_tuser,
  output logic        merged2_tlast,

  output logic [23:0] merged3_tdata,
  output logic        merged3_tvalid,
  output logic        merged3_tuser,
  output logic        merged3_tlast,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // Leave byte-address bits 1:0 unread, because every access is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // Leave the top's own scan inputs open until scan insertion stitches them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0] scan_out
);

  logic core_rst_n;
  logic port_rst_n;
  logic core_reset_seen_n;

  logic [3:0][19:0] out_tdata;
  logic [3:0]       out_tvalid;
  logic [3:0]       out_tuser;
  logic [3:0]       out_tlast;
  logic [3:0][23:0] merged_tdata;
  logic [3:0]       merged_tvalid;
  logic [3:0]       merged_tuser;
  logic [3:0]       merged_tlast;

  logic [3:0]       stat_valid;
  logic [3:0][5:0]  stat_zone;
  logic [3:0]       stat_first;
  logic [3:0]       stat_last;
  logic [3:0][24:0] stat_luma;
  logic [3:0][15:0] stat_ghost;
  logic [3:0]       frame_start;
  logic [3:0]       frame_end;
  logic [3:0]       frame_error;

  logic [3:0]       enable;
  logic [3:0]       hold;
  logic [3:0][8:0]  ratio;
  logic [3:0][10:0] height;
  logic [3:0][31:0] ghost0;
  logic [3:0][31:0] ghost1;
  logic [3:0][31:0] ghost2;
  logic [3:0][31:0] ghost3;
  logic [3:0]       copy_request;
  logic [3:0]       copy_busy;
  logic [3:0]       cfg_valid;
  logic [2:0]       cfg_addr;
  logic [31:0]      cfg_data;

  logic             access_valid;
  logic             access_we;
  logic [15:2]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             irq;

  logic             stats_read_valid;
  logic             stats_read_ghost;
  logic [7:0]       stats_read_word;
  logic             stats_read_done;
  logic [31:0]      stats_read_data;
  logic [3:0]       stats_ready;
  logic [3:0]       stats_ready_event;

  // synchronize each reset into its own domain
  sarod_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  sarod_reset_sync u_port_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (port_rst_n)
  );

  // Bring the core reset into reg_clk as well, so that the register port drops
  // an access that a core reset cancels and runs the waiting request again.
  sarod_reset_sync u_core_reset_port_sync (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_seen_n)
  );

  // northwest partition
  sarod_channel u_channel0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:0]),
    .scan_out        (scan_out[11:0]),
    .long_tdata      (sensor0_long_tdata),
    .long_tvalid     (sensor0_long_tvalid),
    .long_tuser      (sensor0_long_tuser),
    .long_tlast      (sensor0_long_tlast),
    .short_tdata     (sensor0_short_tdata),
    .short_tvalid    (sensor0_short_tvalid),
    .short_tuser     (sensor0_short_tuser),
    .short_tlast     (sensor0_short_tlast),
    .out_tdata       (out_tdata[0]),
    .out_tvalid      (out_tvalid[0]),
    .out_tuser       (out_tuser[0]),
    .out_tlast       (out_tlast[0]),
    .cfg_enable      (enable[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_valid      (stat_valid[0]),
    .stat_zone       (stat_zone[0]),
    .stat_first      (stat_first[0]),
    .stat_last       (stat_last[0]),
    .stat_luma       (stat_luma[0]),
    .stat_ghost      (stat_ghost[0]),
    .evt_frame_start (frame_start[0]),
    .evt_frame_end   (frame_end[0]),
    .evt_error       (frame_error[0])
  );

  // northeast partition
  sarod_channel u_channel1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:12]),
    .scan_out        (scan_out[23:12]),
    .long_tdata      (sensor1_long_tdata),
    .long_tvalid     (sensor1_long_tvalid),
    .long_tuser      (sensor1_long_tuser),
    .long_tlast      (sensor1_long_tlast),
    .short_tdata     (sensor1_short_tdata),
    .short_tvalid    (sensor1_short_tvalid),
    .short_tuser     (sensor1_short_tuser),
    .short_tlast     (sensor1_short_tlast),
    .out_tdata       (out_tdata[1]),
    .out_tvalid      (out_tvalid[1]),
    .out_tuser       (out_tuser[1]),
    .out_tlast       (out_tlast[1]),
    .cfg_enable      (enable[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_valid      (stat_valid[1]),
    .stat_zone       (stat_zone[1]),
    .stat_first      (stat_first[1]),
    .stat_last       (stat_last[1]),
    .stat_luma       (stat_luma[1]),
    .stat_ghost      (stat_ghost[1]),
    .evt_frame_start (frame_start[1]),
    .evt_frame_end   (frame_end[1]),
    .evt_error       (frame_error[1])
  );

  // southwest partition
  sarod_channel u_channel2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:24]),
    .scan_out        (scan_out[35:24]),
    .long_tdata      (sensor2_long_tdata),
    .long_tvalid     (sensor2_long_tvalid),
    .long_tuser      (sensor2_long_tuser),
    .long_tlast      (sensor2_long_tlast),
    .short_tdata     (sensor2_short_tdata),
    .short_tvalid    (sensor2_short_tvalid),
    .short_tuser     (sensor2_short_tuser),
    .short_tlast     (sensor2_short_tlast),
    .out_tdata       (out_tdata[2]),
    .out_tvalid      (out_tvalid[2]),
    .out_tuser       (out_tuser[2]),
    .out_tlast       (out_tlast[2]),
    .cfg_enable      (enable[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_valid      (stat_valid[2]),
    .stat_zone       (stat_zone[2]),
    .stat_first      (stat_first[2]),
    .stat_last       (stat_last[2]),
    .stat_luma       (stat_luma[2]),
    .stat_ghost      (stat_ghost[2]),
    .evt_frame_start (frame_start[2]),
    .evt_frame_end   (frame_end[2]),
    .evt_error       (frame_error[2])
  );

  // southeast partition
  sarod_channel u_channel3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:36]),
    .scan_out        (scan_out[47:36]),
    .long_tdata      (sensor3_long_tdata),
    .long_tvalid     (sensor3_long_tvalid),
    .long_tuser      (sensor3_long_tuser),
    .long_tlast      (sensor3_long_tlast),
    .short_tdata     (sensor3_short_tdata),
    .short_tvalid    (sensor3_short_tvalid),
    .short_tuser     (sensor3_short_tuser),
    .short_tlast     (sensor3_short_tlast),
    .out_tdata       (out_tdata[3]),
    .out_tvalid      (out_tvalid[3]),
    .out_tuser       (out_tuser[3]),
    .out_tlast       (out_tlast[3]),
    .cfg_enable      (enable[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_valid      (stat_valid[3]),
    .stat_zone       (stat_zone[3]),
    .stat_first      (stat_first[3]),
    .stat_last       (stat_last[3]),
    .stat_luma       (stat_luma[3]),
    .stat_ghost      (stat_ghost[3]),
    .evt_frame_start (frame_start[3]),
    .evt_frame_end   (frame_end[3]),
    .evt_error       (frame_error[3])
  );

  // register port and register file
  sarod_regport u_regport (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .core_reset_seen_n (core_reset_seen_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr[15:2]),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .irq          (irq)
  );

  sarod_regfile u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_we         (access_we),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_error       (frame_error),
    .copy_request      (copy_request),
    .copy_busy         (copy_busy),
    .stats_ready       (stats_ready),
    .stats_ready_event (stats_ready_event),
    .stats_read_valid  (stats_read_valid),
    .stats_read_ghost  (stats_read_ghost),
    .stats_read_word   (stats_read_word),
    .stats_read_done   (stats_read_done),
    .stats_read_data   (stats_read_data),
    .enable            (enable),
    .hold              (hold),
    .ratio             (ratio),
    .height            (height),
    .ghost0            (ghost0),
    .ghost1            (ghost1),
    .ghost2            (ghost2),
    .ghost3            (ghost3),
    .irq               (irq)
  );

  // configuration shadowing
  sarod_shadow u_shadow (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_start  (frame_start),
    .hold         (hold),
    .ratio        (ratio),
    .height       (height),
    .ghost0       (ghost0),
    .ghost1       (ghost1),
    .ghost2       (ghost2),
    .ghost3       (ghost3),
    .copy_request (copy_request),
    .copy_busy    (copy_busy),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  // zone statistics
  sarod_stats u_stats (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .stat_valid  (stat_valid),
    .stat_zone   (stat_zone),
    .stat_first  (stat_first),
    .stat_last   (stat_last),
    .stat_luma   (stat_luma),
    .stat_ghost  (stat_ghost),
    .read_valid  (stats_read_valid),
    .read_ghost  (stats_read_ghost),
    .read_word   (stats_read_word),
    .read_done   (stats_read_done),
    .read_data   (stats_read_data),
    .ready       (stats_ready),
    .ready_event (stats_ready_event)
  );

  // merged stream registers
  sarod_spine u_spine (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_tdata   (out_tdata),
    .in_tvalid  (out_tvalid),
    .in_tuser   (out_tuser),
    .in_tlast   (out_tlast),
    .out_tdata  (merged_tdata),
    .out_tvalid (merged_tvalid),
    .out_tuser  (merged_tuser),
    .out_tlast  (merged_tlast)
  );

  assign merged0_tdata = merged_tdata[0];
  assign merged0_tvalid = merged_tvalid[0];
  assign merged0_tuser = merged_tuser[0];
  assign merged0_tlast = merged_tlast[0];

  assign merged1_tdata = merged_tdata[1];
  assign merged1_tvalid = merged_tvalid[1];
  assign merged1_tuser = merged_tuser[1];
  assign merged1_tlast = merged_tlast[1];

  assign merged2_tdata = merged_tdata[2];
  assign merged2_tvalid = merged_tvalid[2];
  assign merged2_tuser = merged_tuser[2];
  assign merged2_tlast = merged_tlast[2];

  assign merged3_tdata = merged_tdata[3];
  assign merged3_tvalid = merged_tvalid[3];
  assign merged3_tuser = merged_tuser[3];
  assign merged3_tlast = merged_tlast[3];

  // tie the top's own scan chains until insertion
  assign scan_out[55:48] = 8'h00;

endmodule
