module acq_tap
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    first_ahead,
  input  logic                    load,
  input  logic                    code,
  input  logic [SAMPLE_WIDTH-1:0] sample_i,
  input  logic [SAMPLE_WIDTH-1:0] sample_q,
  input  logic [ACC_WIDTH-1:0]    chain_in_i,
  input  logic [ACC_WIDTH-1:0]    chain_in_q,
  output logic [ACC_WIDTH-1:0]    dump_i,
  output logic [ACC_WIDTH-1:0]    dump_q
);

  localparam int EXTEND = ACC_WIDTH - SAMPLE_WIDTH;

  logic                    first;
  logic [SAMPLE_WIDTH-1:0] flipped_i;
  logic [SAMPLE_WIDTH-1:0] flipped_q;
  logic [ACC_WIDTH-1:0]    addend_i;
  logic [ACC_WIDTH-1:0]    addend_q;
  logic [ACC_WIDTH-1:0]    base_i;
  logic [ACC_WIDTH-1:0]    base_q;
  logic [ACC_WIDTH-1:0]    acc_i;
  logic [ACC_WIDTH-1:0]    acc_q;

  // code 1 negates the sample as its complement plus a carry-in
  assign flipped_i = sample_i ^ {SAMPLE_WIDTH{code}};
  assign flipped_q = sample_q ^ {SAMPLE_WIDTH{code}};
  assign addend_i = {{EXTEND{flipped_i[SAMPLE_WIDTH-1]}}, flipped_i};
  assign addend_q = {{EXTEND{flipped_q[SAMPLE_WIDTH-1]}}, flipped_q};

  // window start clears the sum
  // A local copy of the window start, taken a cycle ahead, keeps its fan-out tree off the adder path.
  (* keep *)
  always_ff @(posedge clk) first <= first_ahead;

  assign base_i = first ? '0 : acc_i;
  assign base_q = first ? '0 : acc_q;

  // the carry-in rides in an extra low bit, so one adder does the whole step
  always_ff @(posedge clk) begin
    acc_i <= ACC_WIDTH'(({base_i, code} + {addend_i, code}) >> 1);
    acc_q <= ACC_WIDTH'(({base_q, code} + {addend_q, code}) >> 1);
  end

  // dump register, loaded at window end and shifted towards the head
  always_ff @(posedge clk) begin
    if (load) begin
      dump_i <= acc_i;
      dump_q <= acc_q;
    end else begin
      dump_i <= chain_in_i;
      dump_q <= chain_in_q;
    end
  end

endmodule
