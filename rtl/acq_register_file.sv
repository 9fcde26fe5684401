module acq_register_file
  import acq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            request,
  input  logic [9:0]      request_address,
  input  logic            request_write,
  input  logic [31:0]     request_data,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,
  output logic            core_reset_status,
  input  logic            core_reset_acknowledge,

  input  logic            survey_busy,
  input  logic [7:0]      survey_number,
  input  logic            survey_end_clear,
  input  logic            overrun,
  output logic            survey_start,
  output logic [8:0]      epochs,
  output logic [7:0]      lane_enable,
  output logic [5:0]      mag_shift,

  output logic [7:0]      hold,
  output logic [7:0]      cfg_valid,
  output logic [3:0]      cfg_address,
  output logic [31:0]     cfg_data,
  output logic [3:0]      read_offset,
  input  logic [7:0][31:0] lane_read_data,
  input  logic [7:0]      lane_error,
  input  logic [7:0]      lane_gap,
  input  logic [7:0]      lane_saturation,
  input  logic [7:0]      lane_idle,
  input  logic [7:0]      lane_running
);

  localparam logic [31:0] IDENTIFICATION = 32'h4143_5101;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CONTROL = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_EPOCHS = 6'd3;
  localparam logic [5:0] WORD_WINDOW = 6'd4;
  localparam logic [5:0] WORD_DUMP_SHIFT = 6'd5;
  localparam logic [5:0] WORD_MAG_SHIFT = 6'd6;
  localparam logic [5:0] WORD_LANE_ENABLE = 6'd7;
  localparam logic [5:0] WORD_LANE_FLAGS = 6'd8;
  localparam logic [5:0] WORD_LANE_STATE = 6'd9;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_WAIT,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t access_state;

  logic        request_seen;
  logic        reset_acknowledge_seen;
  logic        request_low;
  logic        take;

  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic [5:0]  word;
  logic [3:0]  offset;
  logic [2:0]  lane_index;
  logic        global_access;
  logic        lane_access;
  logic        access_error;
  logic        lane_read;
  logic        forward_write;
  logic        enable_write;
  logic        execute_write;
  logic        global_write;
  logic        finish;
  logic [1:0]  wait_count;

  logic [WINDOW_WIDTH-1:0] window;
  logic [SHIFT_WIDTH-1:0]  dump_shift;
  logic [7:0]  off_at_end;
  logic        overrun_flag;
  logic [7:0]  error_flags;
  logic [7:0]  gap_flags;
  logic [7:0]  saturation_flags;
  logic [7:0]  error_seen;
  logic [7:0]  gap_seen;
  logic [7:0]  saturation_seen;
  logic [7:0]  idle_seen;
  logic [7:0]  running_seen;

  logic [8:0]  epochs_value;
  logic [WINDOW_WIDTH-1:0] window_value;
  logic [SHIFT_WIDTH-1:0]  dump_shift_value;
  logic [5:0]  mag_shift_value;
  logic [LFSR_WIDTH-1:0]   code_length_value;
  logic [DESKEW_WIDTH-1:0] deskew_value;
  logic [31:0] global_read;
  logic [7:0]  access_mask;
  logic [3:0]  access_cfg_address;
  logic [31:0] access_cfg_data;

  logic [3:0]  forward_step;
  logic        forward_enabled;
  logic        forward_pending;
  logic [7:0]  forwarded_run;
  logic        forward_idle;
  logic        run_changed;
  logic        start_run;
  logic        start_access;

  // handshake synchronizers
  // the request counts as high after a core reset, so a request raised
  // before the reset is not taken until it has been seen low
  acq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  acq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_reset_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(core_reset_acknowledge),
    .sync_out(reset_acknowledge_seen)
  );

  // reset status
  // an acknowledge still high from an earlier reset can end the status early,
  // which is harmless because the APB side has no request in flight then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_status <= 1'b1;
    end else if (reset_acknowledge_seen) begin
      core_reset_status <= 1'b0;
    end
  end

  // request taking
  assign take = access_state == ACCESS_IDLE && request_seen && request_low && !core_reset_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low <= 1'b0;
    end else if (!request_seen) begin
      request_low <= 1'b1;
    end else if (take) begin
      request_low <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // decode
  assign word = access_address[5:0];
  assign offset = access_address[3:0];
  assign lane_index = {access_address[7], access_address[5:4]};
  assign global_access = access_address[9:6] == 4'd0;
  assign lane_access = access_address[9:6] == 4'd1 || access_address[9:6] == 4'd2;
  assign read_offset = offset;

  always_comb begin
    access_error = 1'b1;
    if (global_access) begin
      case (word)
        WORD_ID, WORD_LANE_STATE: access_error = access_write;
        WORD_CONTROL: access_error = access_write && access_data[0] && survey_busy;
        WORD_STATUS, WORD_EPOCHS, WORD_WINDOW, WORD_DUMP_SHIFT, WORD_MAG_SHIFT,
        WORD_LANE_ENABLE, WORD_LANE_FLAGS: access_error = 1'b0;
        default: access_error = 1'b1;
      endcase
    end else if (lane_access) begin
      if (offset <= 4'd8) begin
        access_error = 1'b0;
      end else if (offset <= 4'd11) begin
        access_error = access_write;
      end
    end
  end

  assign execute_write = access_state == ACCESS_EXECUTE && access_write && !access_error;
  assign lane_read = lane_access && !access_write;
  assign forward_write = access_write
                      && (lane_access || (global_access && (word == WORD_WINDOW || word == WORD_DUMP_SHIFT)));
  assign enable_write = access_write && global_access && word == WORD_LANE_ENABLE;
  assign survey_start = execute_write && global_access && word == WORD_CONTROL && access_data[0];

  // range limits
  always_comb begin
    epochs_value = access_data[8:0];
    if (access_data[8:0] == 9'd0) begin
      epochs_value = 9'd1;
    end else if (access_data[8:0] > 9'd256) begin
      epochs_value = 9'd256;
    end
  end

  always_comb begin
    window_value = access_data[16:0];
    if (access_data[16:0] < 17'd2500) begin
      window_value = 17'd2500;
    end else if (access_data[16:0] > 17'd125000) begin
      window_value = 17'd125000;
    end
  end

  assign dump_shift_value = access_data[3:0] > 4'd9 ? 4'd9 : access_data[3:0];
  assign mag_shift_value = access_data[5:0] > 6'd38 ? 6'd38 : access_data[5:0];
  assign code_length_value = access_data[13:0] == 14'd0 ? 14'd1 : access_data[13:0];
  assign deskew_value = access_data[5:0] > 6'(DESKEW_MAX) ? 6'(DESKEW_MAX) : access_data[5:0];

  // setting to forward
  always_comb begin
    access_mask = 8'd1 << lane_index;
    access_cfg_address = offset + 4'd1;
    case (offset)
      4'd0, 4'd1, 4'd2: access_cfg_data = access_data;
      4'd7: access_cfg_data = {18'd0, code_length_value};
      4'd8: access_cfg_data = {26'd0, deskew_value};
      default: access_cfg_data = {18'd0, access_data[13:0]};
    endcase
    if (global_access) begin
      access_mask = 8'hff;
      if (word == WORD_WINDOW) begin
        access_cfg_address = CFG_WINDOW;
        access_cfg_data = {15'd0, window_value};
      end else begin
        access_cfg_address = CFG_DUMP_SHIFT;
        access_cfg_data = {28'd0, dump_shift_value};
      end
    end
  end

  // global read
  always_comb begin
    case (word)
      WORD_ID: global_read = IDENTIFICATION;
      WORD_STATUS: global_read = {16'd0, survey_number, 6'd0, overrun_flag, survey_busy};
      WORD_EPOCHS: global_read = {23'd0, epochs};
      WORD_WINDOW: global_read = {15'd0, window};
      WORD_DUMP_SHIFT: global_read = {28'd0, dump_shift};
      WORD_MAG_SHIFT: global_read = {26'd0, mag_shift};
      WORD_LANE_ENABLE: global_read = {16'd0, off_at_end, lane_enable};
      WORD_LANE_FLAGS: global_read = {8'd0, saturation_flags, gap_flags, error_flags};
      WORD_LANE_STATE: global_read = {16'd0, running_seen, idle_seen};
      default: global_read = 32'd0;
    endcase
  end

  // access sequence
  assign finish = (access_state == ACCESS_EXECUTE && (access_error || !(lane_read || forward_write || enable_write)))
               || (access_state == ACCESS_WAIT && wait_count == 2'd0 && !forward_pending && forward_idle && !run_changed);

  // an access whose request fell while it ran is finished without an
  // acknowledge, because the APB side was reset and no longer waits for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (take) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE, ACCESS_WAIT: begin
          if (finish) begin
            if (request_low || !request_seen) begin
              access_state <= ACCESS_IDLE;
            end else begin
              access_state <= ACCESS_ANSWER;
              acknowledge <= 1'b1;
            end
          end else begin
            access_state <= ACCESS_WAIT;
          end
        end
        default: begin
          if (!request_seen) begin
            access_state <= ACCESS_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_EXECUTE) begin
      wait_count <= lane_read ? 2'd1 : 2'd0;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  // response, held while the acknowledge is high
  // the error resets to 1, so an acknowledge that the APB side samples after
  // a core reset has cleared it still reports an error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b1;
    end else if (access_state == ACCESS_EXECUTE) begin
      response_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_EXECUTE) begin
      response_data <= (global_access && !access_write) ? global_read : 32'd0;
    end else if (access_state == ACCESS_WAIT && lane_read) begin
      response_data <= lane_read_data[lane_index];
    end
  end

  // global registers
  // a reset goes through each register's write enable, so that synthesis
  // gates the register's clock rather than holding it with a mux
  assign global_write = execute_write && global_access;

  always_ff @(posedge clk) begin
    if (!rst_n || (global_write && word == WORD_EPOCHS))
      epochs <= rst_n ? epochs_value : 9'd1;
    if (!rst_n || (global_write && word == WORD_WINDOW))
      window <= rst_n ? window_value : WINDOW_WIDTH'(WINDOW_RESET);
    if (!rst_n || (global_write && word == WORD_DUMP_SHIFT))
      dump_shift <= rst_n ? dump_shift_value : SHIFT_WIDTH'(DUMP_SHIFT_RESET);
    if (!rst_n || (global_write && word == WORD_MAG_SHIFT))
      mag_shift <= rst_n ? mag_shift_value : 6'd6;
  end

  // lane enables, where a write wins over the end-of-survey clearing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 8'd0;
      off_at_end <= 8'd0;
    end else if (execute_write && enable_write) begin
      lane_enable <= access_data[7:0];
      off_at_end <= access_data[15:8];
    end else if (survey_end_clear) begin
      lane_enable <= lane_enable & ~off_at_end;
    end
  end

  // sticky flags
  always_ff @(posedge clk) begin
    error_seen <= lane_error;
    gap_seen <= lane_gap;
    saturation_seen <= lane_saturation;
    idle_seen <= lane_idle;
    running_seen <= lane_running;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 8'd0;
      gap_flags <= 8'd0;
      saturation_flags <= 8'd0;
    end else if (execute_write && global_access && word == WORD_LANE_FLAGS) begin
      error_flags <= (error_flags & ~access_data[7:0]) | error_seen;
      gap_flags <= (gap_flags & ~access_data[15:8]) | gap_seen;
      saturation_flags <= (saturation_flags & ~access_data[23:16]) | saturation_seen;
    end else begin
      error_flags <= error_flags | error_seen;
      gap_flags <= gap_flags | gap_seen;
      saturation_flags <= saturation_flags | saturation_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else if (execute_write && global_access && word == WORD_STATUS) begin
      overrun_flag <= (overrun_flag && !access_data[1]) || overrun;
    end else begin
      overrun_flag <= overrun_flag || overrun;
    end
  end

  // configuration forwarding
  // a pass holds the gates of its lanes open for eight cycles and sends the
  // write in the fourth, and after a reset a pass without a write holds every
  // gate open while the lanes leave their reset
  assign forward_idle = forward_step == 4'd0;
  assign run_changed = forwarded_run != lane_enable;
  assign start_run = forward_idle && run_changed;
  assign start_access = forward_idle && !run_changed && forward_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_pending <= 1'b0;
    end else if (execute_write && forward_write) begin
      forward_pending <= 1'b1;
    end else if (start_access) begin
      forward_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_step <= 4'd1;
      forward_enabled <= 1'b0;
      hold <= 8'hff;
      cfg_valid <= 8'd0;
      forwarded_run <= 8'd0;
    end else begin
      cfg_valid <= 8'd0;
      if (start_run) begin
        forward_step <= 4'd1;
        forward_enabled <= 1'b1;
        hold <= forwarded_run ^ lane_enable;
        forwarded_run <= lane_enable;
      end else if (start_access) begin
        forward_step <= 4'd1;
        forward_enabled <= 1'b1;
        hold <= access_mask;
      end else if (forward_step == 4'd8) begin
        forward_step <= 4'd0;
        hold <= 8'd0;
      end else if (!forward_idle) begin
        forward_step <= forward_step + 4'd1;
        if (forward_step == 4'd3 && forward_enabled) begin
          cfg_valid <= hold;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_run) begin
      cfg_address <= CFG_RUN;
      cfg_data <= {24'd0, lane_enable};
    end else if (start_access) begin
      cfg_address <= access_cfg_address;
      cfg_data <= access_cfg_data;
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // handshake rules
  response_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(acknowledge && $past(acknowledge))
    || (response_data == $past(response_data) && response_error == $past(response_error)));
  no_take_in_reset_status: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(core_reset_status && take));

endmodule
