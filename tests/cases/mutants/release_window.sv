// What P4 does to the window, as a check on P4's own state. With the head at
// most 512 past the tail's row start and no snapshot row current past the
// window end, the new head stays inside the window, and a chained snapshot
// keeps no row past the next window end. Proved on slice_release alone
// (PROVE = 1) and assumed where the release sits inside the slice (PROVE = 0).
// The bad inputs are a window one byte short (WINDOW_511) or one row short
// (WINDOW_7_ROWS), and a head one byte on (HEAD_ONE_ON).
module release_window
  import reasm_pkg::*;
#(
  parameter bit PROVE = 1'b1
) (
  input  logic                  p4_valid,
  input  logic                  chained,
  input  logic [31:0]           snap_head,
  input  logic [3:0]            snap_tail_row,
  input  logic [RING_ROWS-1:0]  snap_current,
  input  logic [3:0]            limit,
  input  logic [9:0]            head_advance,
  input  logic [31:0]           new_head,
  input  logic [3:0]            next_tail_row,
  input  logic [RING_ROWS-1:0]  moved_current
);

  logic [9:0] snap_reach;
  logic       in_window;
  logic [3:0] next_rows;
  logic       next_fits;
  logic [3:0] next_limit;
  logic       head_kept;
  logic       reach_kept;
  logic       moved_kept;

  assign snap_reach = snap_head[9:0] - {snap_tail_row, 6'd0};
  assign in_window = p4_valid && (snap_reach <= 10'd512) && ((snap_current >> limit) == '0);
  assign next_rows = new_head[9:6] - next_tail_row;
  assign next_fits = ((next_tail_row - snap_tail_row) <= (new_head[9:6] - snap_tail_row)) && (next_rows <= 4'd8);
`ifndef WINDOW_7_ROWS
  assign next_limit = 4'd8 - next_rows;
`else
  assign next_limit = 4'd7 - next_rows;
`endif

`ifndef HEAD_ONE_ON
  assign head_kept = new_head[9:0] == snap_head[9:0] + head_advance;
`else
  assign head_kept = new_head[9:0] == snap_head[9:0] + head_advance + 10'd1;
`endif
`ifndef WINDOW_511
  assign reach_kept = (11'(snap_reach) + 11'(head_advance)) <= 11'd512;
`else
  assign reach_kept = (11'(snap_reach) + 11'(head_advance)) <= 11'd511;
`endif
  assign moved_kept = !(chained && next_fits) || ((moved_current >> next_limit) == '0);

  always_comb begin
    if (in_window) begin
      if (PROVE) begin
        assert (head_kept);
        assert (reach_kept);
        assert (moved_kept);
      end else begin
        assume (head_kept);
        assume (reach_kept);
        assume (moved_kept);
      end
    end
  end

endmodule
