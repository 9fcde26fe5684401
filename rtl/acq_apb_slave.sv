module acq_apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_reset_status,
  output logic        core_reset_acknowledge
);

  logic acknowledge_seen;
  logic core_reset_seen;
  logic ready;
  logic core_ready;
  logic start;
  logic refuse;
  logic complete;
  logic complete_error;
  logic [1:0] unused_byte_offset;

  assign unused_byte_offset = paddr[1:0];

  // after a reset of this side the acknowledge counts as high until a real
  // sample arrives, so no request is raised while an old access may still be
  // acknowledged
  acq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  acq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(core_reset_status),
    .sync_out(core_reset_seen)
  );

  // access decisions
  assign core_ready = !core_reset_seen;
  assign start = psel && !ready && !request && core_ready && !acknowledge_seen;
  assign refuse = psel && penable && !ready && !request && !core_ready;
  assign complete = request && acknowledge_seen && !core_reset_seen;
  assign complete_error = (request && core_reset_seen) || refuse;

  // request to the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete || complete_error) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_acknowledge <= 1'b0;
    end else begin
      core_reset_acknowledge <= core_reset_seen && !request;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      ready <= complete || complete_error;
      pslverr <= complete_error || (complete && response_error);
      if (complete) begin
        prdata <= response_data;
      end
    end
  end

  // pready falls with the reset pin, before the next edge
  assign pready = ready && rst_n;

endmodule
