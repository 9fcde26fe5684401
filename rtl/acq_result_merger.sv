module acq_result_merger (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             lists_due,
  input  logic [7:0]       take_part,
  input  logic [7:0]       list_valid,
  input  logic [45:0]      list_word,
  input  logic             fifo_empty,

  output logic             merge_done,
  output logic             overrun,
  output logic [7:0]       list_ack,
  output logic [2:0]       list_lane,
  output logic [1:0]       list_rank,

  output logic             push,
  output logic [2:0]       push_lane,
  output logic             push_last,
  output logic [45:0]      push_word
);

  logic [7:0] list_valid_seen;
  logic       merged;
  logic       decide;
  logic [7:0] remaining;
  logic [7:0] remaining_after;
  logic [2:0] next_lane;
  logic [1:0] rank;

  logic       select_valid;
  logic [2:0] select_lane;
  logic       select_final;
  logic       select_last;
  logic       read_valid;
  logic [2:0] read_lane;
  logic       read_final;
  logic       read_last;
  logic       word_valid;
  logic [2:0] word_lane;
  logic       word_last;

  always_ff @(posedge clk) begin
    list_valid_seen <= list_valid;
  end

  // decision
  // the lists are taken once, when every lane that takes part has one, and
  // all of them are dropped unless the FIFO is empty at that cycle
  assign decide = lists_due && !merged && (take_part & ~list_valid_seen) == 8'd0;

  always_comb begin
    next_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (remaining[lane]) begin
        next_lane = 3'(lane);
      end
    end
  end

  assign remaining_after = remaining & ~(8'd1 << next_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged <= 1'b0;
      remaining <= 8'd0;
      rank <= 2'd0;
    end else begin
      if (decide) begin
        merged <= 1'b1;
      end else if (!lists_due) begin
        merged <= 1'b0;
      end

      if (decide && fifo_empty) begin
        remaining <= take_part;
      end else if (remaining != 8'd0) begin
        rank <= rank + 2'd1;
        if (rank == 2'd3) begin
          remaining <= remaining_after;
        end
      end
    end
  end

  // read of the lane lists, one word a cycle
  // the lane and rank go to the back end, which returns the word two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      select_valid <= remaining != 8'd0;
      read_valid <= select_valid;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_lane <= next_lane;
    list_rank <= rank;
    select_final <= rank == 2'd3;
    select_last <= rank == 2'd3 && remaining_after == 8'd0;
    read_lane <= select_lane;
    read_final <= select_final;
    read_last <= select_last;
    word_lane <= read_lane;
    word_last <= read_last;
  end

  assign list_lane = select_lane;

  always_ff @(posedge clk) begin
    push_word <= list_word;
    push_lane <= word_lane;
    push_last <= word_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= word_valid;
    end
  end

  // acknowledges and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_ack <= 8'd0;
      overrun <= 1'b0;
      merge_done <= 1'b0;
    end else begin
      list_ack <= 8'd0;
      overrun <= 1'b0;
      merge_done <= 1'b0;
      if (decide && !fifo_empty && take_part != 8'd0) begin
        list_ack <= take_part;
        overrun <= 1'b1;
      end
      if (read_valid && read_final) begin
        list_ack <= 8'd1 << read_lane;
      end
      if ((decide && (!fifo_empty || take_part == 8'd0)) || (push && push_last)) begin
        merge_done <= 1'b1;
      end
    end
  end

endmodule
