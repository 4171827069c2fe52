// Sensor input capture

module sarod_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [10:0] cfg_height,
  input  logic [11:0] long_tdata,
  input  logic        long_tvalid,
  input  logic        long_tuser,
  input  logic        long_tlast,
  input  logic [11:0] short_tdata,
  input  logic        short_tvalid,
  input  logic        short_tuser,
  input  logic        short_tlast,
  output logic        long_valid,
  output logic        long_start,
  output logic        long_paired,
  output logic [11:0] long_pixel,
  output logic        short_valid,
  output logic        short_start,
  output logic [11:0] short_pixel,
  output logic        row_start,
  output logic        row_first,
  output logic        row_search,
  output logic        row_merge,
  output logic        row_first_pair,
  output logic        row_last_pair,
  output logic        frame_start,
  output logic        frame_error,
  output logic        chan_abort,
  output logic        input_busy
);

  localparam logic [11:0] LAST_COLUMN = 12'd2559;
  localparam logic [15:0] LONGEST_PERIOD = 16'hFFFF;

  // Register both streams at the pins
  logic long_beat;
  logic long_user;
  logic long_end;
  logic short_beat;
  logic short_user;
  logic short_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_beat <= 1'b0;
      long_user <= 1'b0;
      long_end <= 1'b0;
      short_beat <= 1'b0;
      short_user <= 1'b0;
      short_end <= 1'b0;
    end else begin
      long_beat <= long_tvalid;
      long_user <= long_tuser;
      long_end <= long_tlast;
      short_beat <= short_tvalid;
      short_user <= short_tuser;
      short_end <= short_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_pixel <= '0;
      short_pixel <= '0;
    end else begin
      long_pixel <= long_tdata;
      short_pixel <= short_tdata;
    end
  end

  // Take the enable one cycle late
  // The input registers hold stale beats for one cycle after the channel gate
  // opens, so the channel must not arm on them.
  logic enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable;
    end
  end

  // Frame state
  logic        long_in_row;
  logic [11:0] long_column;
  logic        long_track;
  logic [10:0] long_rows;
  logic        short_in_row;
  logic [11:0] short_column;
  logic        armed;
  logic        running;
  logic [10:0] short_row;
  logic        last_started;
  logic        timer_row;
  logic [15:0] line_count;
  logic [15:0] line_period;

  // Compare the row counts with the frame height
  logic long_complete;
  logic pair_next;
  logic last_next;
  logic first_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_complete <= 1'b0;
      pair_next <= 1'b0;
      last_next <= 1'b0;
      first_next <= 1'b0;
    end else begin
      long_complete <= (long_rows == cfg_height);
      pair_next <= ({1'b0, short_row} + 12'd4 <= {1'b0, cfg_height});
      last_next <= ({1'b0, short_row} + 12'd2 == {1'b0, cfg_height});
      first_next <= (short_row == 11'd0);
    end
  end

  // Drop the armed frame at once when the channel is disabled
  logic disarm;
  logic armed_kept;
  logic long_kept;
  logic long_within;

  assign disarm = armed & ~enabled;
  assign armed_kept = armed & enabled;
  assign long_kept = long_track & ~disarm;
  assign long_within = long_in_row & ~disarm;

  // Find the row starts of the long stream
  logic long_open;
  logic long_arm;
  logic long_next;
  logic long_take;
  logic long_row_beat;
  logic [11:0] long_position;

  assign long_open = long_beat & ~long_in_row;
  assign long_arm = long_open & long_user & enabled;
  assign long_next = long_open & ~long_user & long_kept;
  assign long_take = long_arm | long_next;
  assign long_row_beat = long_beat & (long_within | long_take);
  assign long_position = long_in_row ? long_column : 12'd0;

  // Find the row starts of the short stream
  logic short_open;
  logic frame_begin;
  logic short_next;
  logic short_take;
  logic short_row_beat;
  logic [11:0] short_position;

  assign short_open = short_beat & ~short_in_row;
  assign frame_begin = short_open & short_user & armed_kept & ~running;
  assign short_next = short_open & ~short_user & running & ~last_started;
  assign short_take = frame_begin | short_next;
  assign short_row_beat = short_beat & (short_in_row | short_take);
  assign short_position = short_in_row ? short_column : 12'd0;

  // Start row time H one measured line period after short row H-1
  logic timer_fire;
  logic timer_end;

  assign timer_fire = last_started & ~timer_row & (line_count == line_period);
  assign timer_end = timer_row & (line_count == {4'd0, LAST_COLUMN});

  // Check the shape of each row
  logic long_shape_error;
  logic short_shape_error;

  assign long_shape_error = (long_row_beat & long_end & (long_position != LAST_COLUMN)) |
                            (long_row_beat & ~long_end & (long_position == LAST_COLUMN)) |
                            (long_within & ~long_beat) |
                            (long_within & long_beat & long_user);

  assign short_shape_error = (short_row_beat & short_end & (short_position != LAST_COLUMN)) |
                             (short_row_beat & ~short_end & (short_position == LAST_COLUMN)) |
                             (short_in_row & ~short_beat) |
                             (short_in_row & short_beat & short_user);

  // Check the order of rows and frames
  logic long_rows_two;
  logic long_rows_paired;
  logic tail_open;
  logic early_frame;
  logic late_long;
  logic lone_long;
  logic lone_short;
  logic double_frame;
  logic stray_short;

  assign long_rows_two = (long_rows == 11'd2);
  assign long_rows_paired = |long_rows[10:1];
  // The next frame's long tuser resets the long row count, so the end of the
  // running frame's last short row is judged from the short stream alone.
  assign tail_open = last_started & ~short_in_row;
  assign early_frame = long_open & long_user & running & ~tail_open;
  assign late_long = long_next & long_complete;
  assign lone_long = long_next & ~long_complete & long_rows_paired & ~short_take;
  assign lone_short = (frame_begin & ~(long_next & long_rows_two)) |
                      (short_next & pair_next & ~long_next);
  assign double_frame = short_open & short_user & running;
  assign stray_short = short_open & ~short_user & ((armed_kept & ~running) | (running & last_started));

  assign frame_error = long_shape_error | short_shape_error | early_frame | late_long |
                       lone_long | lone_short | double_frame | stray_short;

  // Track rows and frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_in_row <= 1'b0;
      long_track <= 1'b0;
      long_rows <= '0;
      short_in_row <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
      short_row <= '0;
      last_started <= 1'b0;
      timer_row <= 1'b0;
    end else if (frame_error) begin
      long_in_row <= 1'b0;
      long_track <= 1'b0;
      short_in_row <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
      last_started <= 1'b0;
      timer_row <= 1'b0;
    end else begin
      // follow the beats of the tracked rows
      if (long_row_beat) begin
        long_in_row <= ~long_end;
      end
      if (short_row_beat) begin
        short_in_row <= ~short_end;
      end

      // arm on the long tuser, or drop a frame that is not taken
      if (long_arm) begin
        long_track <= 1'b1;
        long_rows <= 11'd1;
        armed <= 1'b1;
      end else if (long_open & long_user) begin
        long_track <= 1'b0;
      end else if (long_next) begin
        long_rows <= long_rows + 11'd1;
      end

      // disarm before the short frame starts
      if (disarm) begin
        armed <= 1'b0;
        long_track <= 1'b0;
        long_in_row <= 1'b0;
      end

      // start the short frame and count its rows
      if (frame_begin) begin
        running <= 1'b1;
        armed <= 1'b0;
        short_row <= '0;
      end
      if (short_next) begin
        short_row <= short_row + 11'd1;
        last_started <= last_next;
      end

      // run row time H and end the frame
      if (timer_fire) begin
        timer_row <= 1'b1;
      end
      if (timer_end) begin
        timer_row <= 1'b0;
        last_started <= 1'b0;
        running <= 1'b0;
        if (!armed) begin
          long_track <= 1'b0;
        end
      end
    end
  end

  // Count the beats of the tracked rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_column <= '0;
      short_column <= '0;
    end else begin
      if (long_row_beat) begin
        long_column <= long_position + 12'd1;
      end
      if (short_row_beat) begin
        short_column <= short_position + 12'd1;
      end
    end
  end

  // Measure the line period between short rows H-2 and H-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      line_period <= '0;
    end else begin
      if (short_take | timer_fire) begin
        line_count <= 16'd1;
      end else if (line_count != LONGEST_PERIOD) begin
        line_count <= line_count + 16'd1;
      end
      if (short_next & last_next) begin
        line_period <= line_count;
      end
    end
  end

  // Pass the taken beats to the window
  assign long_valid = long_row_beat;
  assign long_start = long_take;
  assign long_paired = long_next & long_rows_paired;
  assign short_valid = short_row_beat;
  assign short_start = short_take;

  // Describe the row time that starts
  assign row_start = short_take | timer_fire;
  assign row_first = frame_begin;
  assign row_search = short_next & ~short_row[0];
  assign row_merge = short_next | timer_fire;
  assign row_first_pair = short_next & first_next;
  assign row_last_pair = short_next & last_next;

  // Report the frame start and abort on a framing error
  assign frame_start = frame_begin & ~frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_abort <= 1'b0;
    end else begin
      chan_abort <= frame_error;
    end
  end

  assign input_busy = armed | running | long_track | chan_abort;

endmodule
