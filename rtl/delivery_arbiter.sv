// Round-robin read grants over the slices. A slice is granted when its
// registered notice, less the grant it has not yet counted (the one on
// rd_grant now), still shows a read, so one slice can be granted on
// consecutive cycles. Nothing is granted while the skid buffer has no room.
// The notices arrive late in the cycle, so granting is a shallow OR of the
// requests rather than the output of the round-robin search.
module delivery_arbiter
  import reasm_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic [SLICES*NOTICE_W-1:0] notice_reads,
  input  logic                       space,
  output logic [SLICES-1:0]          rd_grant,
  output logic                       granting
);

  logic [SLICES-1:0]  request;
  logic [SLICES-1:0]  grant_next;
  logic [SLICE_W-1:0] last;
  logic [SLICE_W-1:0] last_next;
  logic [SLICE_W-1:0] candidate;
  logic               found;

  // reads not yet granted: more than one, or one that the grant in flight has not taken
  always_comb begin : requests
    logic [NOTICE_W-1:0] notice;
    for (int s = 0; s < SLICES; s++) begin
      notice = notice_reads[s*NOTICE_W +: NOTICE_W];
      request[s] = notice[NOTICE_W-1:1] != '0 || (notice[0] && !rd_grant[s]);
    end
  end

  // first requester after the last grant
  always_comb begin
    grant_next = '0;
    last_next = last;
    found = 1'b0;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last + SLICE_W'(step);
      if (!found && request[candidate] && space) begin
        grant_next[candidate] = 1'b1;
        last_next = candidate;
        found = 1'b1;
      end
    end
  end

  assign granting = space && (|request);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_grant <= '0;
      last <= '0;
    end else begin
      rd_grant <= grant_next;
      last <= last_next;
    end
  end

endmodule
