// AHB-Lite slave on hclk: identification, control, status, policy table and
// the counter snapshot. Transfers answer with zero wait states, or with the
// two-cycle ERROR response. The policy table and the snapshot cross to the
// core by four-phase request and acknowledge with held data. The table is
// sent after every POLICY write and whenever the core is up without it.
module top_ahb_slave
  import reasm_pkg::*;
#(
  localparam int COUNTERS = 9,
  localparam int FLAGS_W = 3 * SLICES
) (
  input  logic                          hclk,
  input  logic                          hresetn,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hresp,

  input  logic                          core_up,
  input  logic                          core_ready,

  output logic                          table_request,
  output logic [SLICES*FLOWS-1:0]       table_held,
  input  logic                          table_acknowledge,

  output logic                          snapshot_request,
  output logic                          snapshot_clear,
  input  logic                          snapshot_acknowledge,
  input  logic [SLICES*COUNTERS*32-1:0] snapshot_counts,
  input  logic [FLAGS_W-1:0]            snapshot_flags
);

  localparam logic [31:0] ID_VALUE = 32'h5245_0100;
  localparam int POLICY_WORDS = SLICES * FLOWS / 32;
  localparam int POLICY_BASE = 'h010 / 4;

  logic        rst_n;
  logic        core_up_synced;
  logic        core_ready_synced;
  logic        table_acknowledged;
  logic        snapshot_acknowledged;

  logic [31:0] count_value;
  logic [31:0] policy_seen [POLICY_WORDS];
  logic        clear_seen;
  logic        snapshot_readable;

  logic        error_first;
  logic        error_second;
  logic        write_control;
  logic [POLICY_WORDS-1:0] write_policy;

  logic        control_clear;
  logic [31:0] policy [POLICY_WORDS];
  logic        snapshot_pending;
  logic        pending_clear;
  logic        snapshot_valid;
  logic        snapshot_start;
  logic        snapshot_write;
  logic        snapshot_busy;
  logic        table_pending;
  logic        table_reload;
  logic        table_start;
  logic        table_busy;

  // synchronizers
  sync_cell u_reset_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (rst_n)
  );

  sync_cell u_core_up_sync (
    .clk (hclk),
    .d   (core_up),
    .q   (core_up_synced)
  );

  sync_cell u_core_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_synced)
  );

  sync_cell u_table_ack_sync (
    .clk (hclk),
    .d   (table_acknowledge),
    .q   (table_acknowledged)
  );

  sync_cell u_snapshot_ack_sync (
    .clk (hclk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledged)
  );

  // counter snapshot by slice and index, ahead of the address
  always_comb begin
    count_value = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (ahb_haddr[7:2] == 6'(16 * s + c)) begin
          count_value = snapshot_counts[(s*COUNTERS + c)*32 +: 32];
        end
      end
    end
  end

  // A read whose address phase meets the data phase of a write sees the
  // written value, because hrdata is registered at the same edge.
  always_comb begin
    for (int k = 0; k < POLICY_WORDS; k++) begin
      policy_seen[k] = write_policy[k] ? ahb_hwdata : policy[k];
    end
  end

  assign clear_seen = write_control ? ahb_hwdata[1] : control_clear;

  // Snapshot data are core registers. They are read only while snapshot_valid
  // is set and no snapshot is under way, so they stand still.
  assign snapshot_readable = snapshot_valid && !snapshot_busy;

  // Address phase, decoded inside the clocked process so that no net depends
  // on the AHB inputs alone. Verilator 5 did not re-evaluate such a net (the
  // COUNT decode) when a testbench drove the bus through a virtual interface.
  // The data phase registers take no reset, so that the transfers of the two
  // cycles after hresetn rises, while rst_n is still low, get their ERROR.
  always_ff @(posedge hclk) begin : address_phase
    logic        transfer;
    logic        aligned;
    logic        hit_id;
    logic        hit_control;
    logic        hit_status;
    logic        hit_flags;
    logic        hit_policy;
    logic [POLICY_WORDS-1:0] select_policy;
    logic        hit_count;
    logic        core_blocked;
    logic        error;
    logic        served_read;
    logic [31:0] read_value;

    transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
    aligned = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
    hit_id = ahb_haddr[11:2] == 10'h000;
    hit_control = ahb_haddr[11:2] == 10'h001;
    hit_status = ahb_haddr[11:2] == 10'h002;
    hit_flags = ahb_haddr[11:2] == 10'h003;
    for (int k = 0; k < POLICY_WORDS; k++) begin
      select_policy[k] = ahb_haddr[11:2] == 10'(POLICY_BASE + k);
    end
    hit_policy = |select_policy;
    hit_count = ahb_haddr[11:8] == 4'h1 && ahb_haddr[5:2] < 4'(COUNTERS);

    // core registers answer ERROR while the core is in reset
    core_blocked = !core_up_synced && (ahb_hwrite ? hit_control : (hit_flags || hit_count));
    error = transfer && (!rst_n || !aligned || core_blocked ||
                         !(hit_id || hit_control || hit_status || hit_flags || hit_policy || hit_count));
    served_read = transfer && !error && !ahb_hwrite;

    read_value = '0;
    if (hit_id) read_value = ID_VALUE;
    if (hit_control) read_value = {30'd0, clear_seen, 1'b0};
    if (hit_status) read_value = {29'd0, table_busy, snapshot_busy, core_ready_synced};
    if (hit_flags && snapshot_readable) read_value = 32'(snapshot_flags);
    for (int k = 0; k < POLICY_WORDS; k++) begin
      if (select_policy[k]) read_value = policy_seen[k];
    end
    if (hit_count && snapshot_readable) read_value = count_value;

    error_first <= error;
    error_second <= error_first;
    write_control <= transfer && !error && ahb_hwrite && hit_control;
    for (int k = 0; k < POLICY_WORDS; k++) begin
      write_policy[k] <= transfer && !error && ahb_hwrite && select_policy[k];
    end
    ahb_hrdata <= served_read ? read_value : '0;
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // control and policy registers
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      control_clear <= 1'b0;
      for (int k = 0; k < POLICY_WORDS; k++) begin
        policy[k] <= '0;
      end
    end else begin
      if (write_control) begin
        control_clear <= ahb_hwdata[1];
      end
      for (int k = 0; k < POLICY_WORDS; k++) begin
        if (write_policy[k]) begin
          policy[k] <= ahb_hwdata;
        end
      end
    end
  end

  // snapshot request
  assign snapshot_write = write_control && ahb_hwdata[0];
  assign snapshot_start = snapshot_pending && !snapshot_request && !snapshot_acknowledged;
  assign snapshot_busy = snapshot_write || snapshot_pending || snapshot_request || snapshot_acknowledged;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      pending_clear <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (snapshot_write) begin
        snapshot_pending <= 1'b1;
        pending_clear <= (pending_clear && !snapshot_start) || ahb_hwdata[1];
      end else if (snapshot_start) begin
        snapshot_pending <= 1'b0;
        pending_clear <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
        snapshot_valid <= 1'b0;
      end else if (snapshot_request && snapshot_acknowledged) begin
        snapshot_request <= 1'b0;
        snapshot_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (snapshot_start) begin
      snapshot_clear <= pending_clear;
    end
  end

  // Table transfer, also whenever the core is up without the table. No
  // transfer starts in the data phase of a POLICY write, whose value reaches
  // the register only at the next edge and would be missing from the capture.
  assign table_reload = core_up_synced && !core_ready_synced;
  assign table_start = (table_pending || table_reload) && !table_request && !table_acknowledged && !(|write_policy);
  assign table_busy = (|write_policy) || table_pending || table_reload || table_request || table_acknowledged;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      table_pending <= 1'b1;
      table_request <= 1'b0;
    end else begin
      if (|write_policy) begin
        table_pending <= 1'b1;
      end else if (table_start) begin
        table_pending <= 1'b0;
      end
      if (table_start) begin
        table_request <= 1'b1;
      end else if (table_request && table_acknowledged) begin
        table_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (table_start) begin
      for (int k = 0; k < POLICY_WORDS; k++) begin
        table_held[k*32 +: 32] <= policy[k];
      end
    end
  end

endmodule
