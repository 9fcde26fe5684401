module acq_column
  import acq_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  output logic         lane_reset_n,

  input  logic         epoch,
  input  logic [6:0]   core_count,
  output logic         lane_epoch,
  output logic [6:0]   lane_core_count,
  output logic         post_epoch,

  input  logic         survey_begin,
  input  logic         survey_end,
  input  logic         epoch_in_survey,
  input  logic         take_part,
  output logic         post_survey_begin,
  output logic         post_survey_end,
  output logic         post_epoch_in_survey,
  output logic         post_take_part,

  input  logic         enabled,
  input  logic         hold,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_address,
  input  logic [31:0]  cfg_data,
  input  logic [3:0]   read_offset,
  output logic         lane_cfg_valid,
  output logic [3:0]   lane_cfg_address,
  output logic [31:0]  lane_cfg_data,
  output logic [31:0]  read_data,

  input  logic [15:0]  lane_status,
  input  logic         lane_idle,
  input  logic         dump_valid,
  input  logic         dump_sat,
  output logic         post_lane_error,
  output logic         post_lane_gap,
  output logic         post_lane_dump_busy,
  output logic         error,
  output logic         gap,
  output logic         saturation,
  output logic         idle,
  output logic         running,
  output logic         uncalibrated,

  input  logic         post_busy,
  input  logic [31:0]  progress,
  input  logic [8:0]   epochs_done,

  output logic         lane_gate_enable,
  output logic         post_gate_enable
);

  logic        column_reset_n;
  logic        begin_received;
  logic        end_received;
  logic        in_survey_received;
  logic        take_part_received;
  logic        enabled_received;
  logic        hold_received;
  logic [3:0]  read_offset_received;
  logic [15:0] status_seen;
  logic        busy_seen;
  logic [31:0] read_value;

  logic [NCO_WIDTH-1:0]    carrier_a;
  logic [NCO_WIDTH-1:0]    carrier_b;
  logic [NCO_WIDTH-1:0]    code_frequency;
  logic [LFSR_WIDTH-1:0]   g1_taps;
  logic [LFSR_WIDTH-1:0]   g2_taps;
  logic [LFSR_WIDTH-1:0]   g1_init;
  logic [LFSR_WIDTH-1:0]   g2_init;
  logic [LFSR_WIDTH-1:0]   code_length;
  logic [DESKEW_WIDTH-1:0] deskew;
  logic [8:0]              setting_load;
  logic [8:0]              setting_written;

  // reset pipeline
  // the column logic sees the reset one cycle ahead of the lane and the back
  // end, so their gates are already open when it reaches them
  (* keep *) always_ff @(posedge clk) column_reset_n <= reset_n;
  (* keep *) always_ff @(posedge clk) lane_reset_n <= column_reset_n;

  // epoch stages 3 and 4, and the core count's stage 3
  (* keep *) always_ff @(posedge clk) lane_epoch <= epoch;
  (* keep *) always_ff @(posedge clk) post_epoch <= lane_epoch;
  (* keep *) always_ff @(posedge clk) lane_core_count <= core_count;

  // survey controls to the back end
  always_ff @(posedge clk) begin
    if (!column_reset_n) begin
      begin_received <= 1'b0;
      end_received <= 1'b0;
      in_survey_received <= 1'b0;
      take_part_received <= 1'b0;
      post_survey_begin <= 1'b0;
      post_survey_end <= 1'b0;
      post_epoch_in_survey <= 1'b0;
      post_take_part <= 1'b0;
    end else begin
      begin_received <= survey_begin;
      end_received <= survey_end;
      in_survey_received <= epoch_in_survey;
      take_part_received <= take_part;
      post_survey_begin <= begin_received;
      post_survey_end <= end_received;
      post_epoch_in_survey <= in_survey_received;
      post_take_part <= take_part_received;
    end
  end

  // configuration port
  always_ff @(posedge clk) begin
    if (!column_reset_n) begin
      enabled_received <= 1'b0;
      hold_received <= 1'b1;
      lane_cfg_valid <= 1'b0;
    end else begin
      enabled_received <= enabled;
      hold_received <= hold;
      lane_cfg_valid <= cfg_valid;
    end
  end

  // a run write carries every lane's bit, and the lane reads bit 0
  always_ff @(posedge clk) begin
    lane_cfg_address <= cfg_address;
    lane_cfg_data <= {cfg_data[31:1], cfg_address == CFG_RUN ? cfg_data[LANE] : cfg_data[0]};
  end

  // lane settings as forwarded
  // The copies have no reset. A setting not written since the reset reads
  // its reset value instead, which saves a gate a bit.
  always_comb begin
    setting_load = 9'd0;
    if (lane_cfg_valid) begin
      case (lane_cfg_address)
        CFG_CARRIER_A: setting_load[0] = 1'b1;
        CFG_CARRIER_B: setting_load[1] = 1'b1;
        CFG_CODE_FREQ: setting_load[2] = 1'b1;
        CFG_G1_TAPS: setting_load[3] = 1'b1;
        CFG_G2_TAPS: setting_load[4] = 1'b1;
        CFG_G1_INIT: setting_load[5] = 1'b1;
        CFG_G2_INIT: setting_load[6] = 1'b1;
        CFG_CODE_LENGTH: setting_load[7] = 1'b1;
        CFG_DESKEW: setting_load[8] = 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!column_reset_n)
      setting_written <= 9'd0;
    else
      setting_written <= setting_written | setting_load;
  end

  always_ff @(posedge clk) begin
    if (setting_load[0])
      carrier_a <= lane_cfg_data;
    if (setting_load[1])
      carrier_b <= lane_cfg_data;
    if (setting_load[2])
      code_frequency <= lane_cfg_data;
    if (setting_load[3])
      g1_taps <= lane_cfg_data[13:0];
    if (setting_load[4])
      g2_taps <= lane_cfg_data[13:0];
    if (setting_load[5])
      g1_init <= lane_cfg_data[13:0];
    if (setting_load[6])
      g2_init <= lane_cfg_data[13:0];
    if (setting_load[7])
      code_length <= lane_cfg_data[13:0];
    if (setting_load[8])
      deskew <= lane_cfg_data[5:0];
  end

  // register read
  always_ff @(posedge clk) begin
    read_offset_received <= read_offset;
  end

  always_comb begin
    case (read_offset_received)
      4'd0: read_value = carrier_a;
      4'd1: read_value = carrier_b;
      4'd2: read_value = code_frequency;
      4'd3: read_value = {18'd0, g1_taps};
      4'd4: read_value = {18'd0, g2_taps};
      4'd5: read_value = {18'd0, g1_init};
      4'd6: read_value = {18'd0, g2_init};
      4'd7: read_value = {18'd0, code_length};
      4'd8: read_value = {26'd0, deskew};
      4'd9: read_value = {15'd0, idle, status_seen};
      4'd10: read_value = progress;
      4'd11: read_value = {23'd0, epochs_done};
      default: read_value = 32'd0;
    endcase
    if (read_offset_received <= 4'd8 && !setting_written[read_offset_received])
      read_value = read_offset_received == 4'd7 ? 32'd1 : 32'd0;
  end

  always_ff @(posedge clk) begin
    read_data <= read_value;
  end

  // lane status
  always_ff @(posedge clk) begin
    // bit 15 is reserved and reads as zero, so it takes no register
    status_seen <= lane_status & 16'h7fff;
    idle <= lane_idle;
    saturation <= dump_valid && dump_sat;
    busy_seen <= post_busy;
  end

  assign running = status_seen[0];
  assign error = status_seen[1];
  assign gap = status_seen[2];
  assign post_lane_error = status_seen[1];
  assign post_lane_gap = status_seen[2];
  assign post_lane_dump_busy = status_seen[5];
  assign uncalibrated = status_seen[7];

  // clock gate enables
  // the column's back-end share is clocked at the first and the last strobe
  // of a survey, so that a lane which joins later starts from the survey's
  // own state, and whenever the lane runs, so that it sees every dump
  always_ff @(posedge clk) begin
    if (!column_reset_n) begin
      lane_gate_enable <= 1'b1;
      post_gate_enable <= 1'b1;
    end else begin
      lane_gate_enable <= enabled_received || !idle || hold_received;
      post_gate_enable <= enabled_received || !idle || take_part_received || busy_seen || hold_received
                       || begin_received || end_received;
    end
  end

endmodule
