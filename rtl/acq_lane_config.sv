module acq_lane_config
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_valid,
  input  logic [3:0]              cfg_addr,
  input  logic [31:0]             cfg_data,
  output logic                    run_enable,
  output logic [NCO_WIDTH-1:0]    carrier_a,
  output logic [NCO_WIDTH-1:0]    carrier_b,
  output logic [NCO_WIDTH-1:0]    code_frequency,
  output logic [LFSR_WIDTH-1:0]   g1_taps,
  output logic [LFSR_WIDTH-1:0]   g2_taps,
  output logic [LFSR_WIDTH-1:0]   g1_init,
  output logic [LFSR_WIDTH-1:0]   g2_init,
  output logic [LFSR_WIDTH-1:0]   code_last,
  output logic [DESKEW_WIDTH-1:0] deskew,
  output logic                    deskew_written,
  output logic [WINDOW_WIDTH-1:0] window_last,
  output logic [SHIFT_WIDTH-1:0]  dump_shift
);

  // code length and window length are kept less one, as the counters compare against them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      carrier_a <= '0;
      carrier_b <= '0;
      code_frequency <= '0;
      g1_taps <= '0;
      g2_taps <= '0;
      g1_init <= '0;
      g2_init <= '0;
      code_last <= '0;
      deskew <= '0;
      window_last <= WINDOW_WIDTH'(WINDOW_RESET - 1);
      dump_shift <= SHIFT_WIDTH'(DUMP_SHIFT_RESET);
    end else if (cfg_valid) begin
      case (cfg_addr)
        CFG_RUN: run_enable <= cfg_data[0];
        CFG_CARRIER_A: carrier_a <= cfg_data;
        CFG_CARRIER_B: carrier_b <= cfg_data;
        CFG_CODE_FREQ: code_frequency <= cfg_data;
        CFG_G1_TAPS: g1_taps <= cfg_data[LFSR_WIDTH-1:0];
        CFG_G2_TAPS: g2_taps <= cfg_data[LFSR_WIDTH-1:0];
        CFG_G1_INIT: g1_init <= cfg_data[LFSR_WIDTH-1:0];
        CFG_G2_INIT: g2_init <= cfg_data[LFSR_WIDTH-1:0];
        CFG_CODE_LENGTH: code_last <= cfg_data[LFSR_WIDTH-1:0] - 1'b1;
        CFG_DESKEW: deskew <= cfg_data[DESKEW_WIDTH-1:0];
        CFG_WINDOW: window_last <= cfg_data[WINDOW_WIDTH-1:0] - 1'b1;
        CFG_DUMP_SHIFT: dump_shift <= cfg_data[SHIFT_WIDTH-1:0];
        default: ;
      endcase
    end
  end

  // a deskew write arms the buffer's calibration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskew_written <= 1'b0;
    end else begin
      deskew_written <= cfg_valid && cfg_addr == CFG_DESKEW;
    end
  end

endmodule
