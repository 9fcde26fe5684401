module acq_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  input  logic        push,
  input  logic [2:0]  push_lane,
  input  logic        push_last,
  input  logic [45:0] push_word,
  input  logic [7:0]  survey_number,
  output logic        empty,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // every survey pushes four words a lane into an empty FIFO, so a group of
  // four entries belongs to one lane, the rank is the low pointer bits, and
  // every queued word has the same survey number
  logic [42:0] entry [32];
  logic [2:0]  group_lane [8];
  logic [2:0]  group_flags [8];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  last_pointer;
  logic [5:0]  stored;
  logic [7:0]  queued_survey;
  logic        output_valid;
  logic        pop;
  logic        load;

  assign res_valid = output_valid && port_enable;
  assign pop = res_valid && res_ready;
  assign load = stored != 6'd0 && (!output_valid || pop);
  assign empty = !output_valid && stored == 6'd0;

  // write side
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_word[42:0];
      queued_survey <= survey_number;
      if (write_pointer[1:0] == 2'd0) begin
        group_lane[write_pointer[4:2]] <= push_lane;
        group_flags[write_pointer[4:2]] <= push_word[45:43];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      last_pointer <= 5'd31;
    end else if (push) begin
      write_pointer <= write_pointer + 5'd1;
      if (push_last) begin
        last_pointer <= write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 6'd0;
    end else begin
      stored <= stored + 6'(push) - 6'(load);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      output_valid <= 1'b0;
      res_data <= 64'd0;
    end else if (load) begin
      read_pointer <= read_pointer + 5'd1;
      output_valid <= 1'b1;
      res_data <= {group_lane[read_pointer[4:2]], read_pointer[1:0], entry[read_pointer][42:32],
                   queued_survey, read_pointer == last_pointer, group_flags[read_pointer[4:2]][1],
                   group_flags[read_pointer[4:2]][0], group_flags[read_pointer[4:2]][2], 4'd0,
                   entry[read_pointer][31:0]};
    end else if (pop) begin
      output_valid <= 1'b0;
    end
  end

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  never_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !push || stored + 6'(output_valid) < 6'd32);
  whole_groups: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && push_last) || write_pointer[1:0] == 2'd3);

endmodule
