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
  logic [63:0] head_word;
  logic        pop;

  // output stage
  logic [63:0] spare_word [2];
  logic [1:0]  spare_count;
  logic [1:0]  kept;
  logic        taken;
  logic        output_valid;
  logic [63:0] current_word;
  logic        current_valid;
  logic [63:0] next_word;
  logic        next_valid;
  logic [63:0] ready_word;
  logic        ready_valid;

  assign res_valid = output_valid && port_enable;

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

  // read side
  assign head_word = {group_lane[read_pointer[4:2]], read_pointer[1:0], entry[read_pointer][42:32],
                      queued_survey, read_pointer == last_pointer, group_flags[read_pointer[4:2]][1],
                      group_flags[read_pointer[4:2]][0], group_flags[read_pointer[4:2]][2], 4'd0,
                      entry[read_pointer][31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      stored <= 6'd0;
    end else begin
      read_pointer <= read_pointer + 5'(pop);
      stored <= stored + 6'(push) - 6'(pop);
    end
  end

  // spare entries
  // The spares, then the FIFO head, hold every word from the one shown in
  // the cycle before. taken tells a cycle late whether that word left, so it
  // is dropped here, and the FIFO refills the spares to two words.
  assign kept = spare_count - 2'(taken);
  assign pop = stored != 6'd0 && kept != 2'd2;

  always_ff @(posedge clk) begin
    if (taken) begin
      spare_word[0] <= spare_word[1];
    end
    if (pop) begin
      spare_word[kept[0]] <= head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
    end else begin
      spare_count <= kept + 2'(pop);
    end
  end

  // word to show, and the one after it
  always_comb begin
    if (taken) begin
      current_word = spare_count > 2'd1 ? spare_word[1] : head_word;
      current_valid = spare_count > 2'd1 || (spare_count == 2'd1 && stored != 6'd0);
      next_word = head_word;
      next_valid = spare_count == 2'd2 && stored != 6'd0;
    end else begin
      current_word = spare_count > 2'd0 ? spare_word[0] : head_word;
      current_valid = spare_count > 2'd0 || stored != 6'd0;
      next_word = spare_count > 2'd1 ? spare_word[1] : head_word;
      next_valid = spare_count > 2'd1 || (spare_count == 2'd1 && stored != 6'd0);
    end
  end

  assign ready_word = res_valid ? next_word : current_word;
  assign ready_valid = res_valid ? next_valid : current_valid;

  // output register
  // It is loaded in every cycle and never from itself, so synthesis infers
  // no enable and res_ready reaches no clock gate, only these selects.
  always_ff @(posedge clk) begin
    res_data <= res_ready ? ready_word : current_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      output_valid <= res_ready ? ready_valid : current_valid;
      taken <= res_ready && res_valid;
    end
  end

  // a word taken in the cycle before still sits in the spares
  assign empty = {1'b0, taken} == spare_count && stored == 6'd0;

  // the checks start once a reset has been seen, because gate-level runs
  // start from random register values and the reset arrives registered
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  never_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !push || stored + 6'(spare_count) - 6'(taken) < 6'd32);
  whole_groups: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && push_last) || write_pointer[1:0] == 2'd3);
  taken_in_spares: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !taken || spare_count != 2'd0);

endmodule
