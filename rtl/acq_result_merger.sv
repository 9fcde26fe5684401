module acq_result_merger (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             lists_due,
  input  logic             scan_port_busy,
  input  logic [7:0]       take_part,
  input  logic [7:0]       list_valid,
  input  logic             list_word_valid,
  input  logic [45:0]      list_word,
  input  logic             fifo_empty,

  output logic             merge_done,
  output logic             overrun,
  output logic [7:0]       list_ack,
  output logic             list_request,
  output logic [2:0]       list_lane,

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
  logic       asking;
  logic       waiting;
  logic [1:0] rank;
  logic       final_lane;

  always_ff @(posedge clk) begin
    list_valid_seen <= list_valid;
  end

  // decision
  // the lists are taken once, when every lane that takes part has one and no
  // scan holds the scan port, and all of them are dropped unless the FIFO is
  // empty at that cycle
  assign decide = lists_due && !merged && !scan_port_busy && (take_part & ~list_valid_seen) == 8'd0;

  always_comb begin
    next_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (remaining[lane]) begin
        next_lane = 3'(lane);
      end
    end
  end

  assign remaining_after = remaining & ~(8'd1 << next_lane);
  assign asking = remaining != 8'd0 && !waiting;

  // read of the lane lists, one lane at a time in lane order; the back end
  // returns a lane's four words, rank 0 first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged <= 1'b0;
      remaining <= 8'd0;
      waiting <= 1'b0;
      rank <= 2'd0;
      list_request <= 1'b0;
    end else begin
      list_request <= asking;
      if (decide) begin
        merged <= 1'b1;
      end else if (!lists_due) begin
        merged <= 1'b0;
      end

      if (decide && fifo_empty) begin
        remaining <= take_part;
      end else if (list_word_valid && rank == 2'd3) begin
        remaining <= remaining_after;
      end

      if (asking) begin
        waiting <= 1'b1;
        rank <= 2'd0;
      end else if (list_word_valid) begin
        rank <= rank + 2'd1;
        if (rank == 2'd3) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (asking) begin
      list_lane <= next_lane;
      final_lane <= remaining_after == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= list_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_word <= list_word;
    push_lane <= list_lane;
    push_last <= final_lane && rank == 2'd3;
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
      if (list_word_valid && rank == 2'd3) begin
        list_ack <= 8'd1 << list_lane;
      end
      if ((decide && (!fifo_empty || take_part == 8'd0)) || (push && push_last)) begin
        merge_done <= 1'b1;
      end
    end
  end

endmodule
