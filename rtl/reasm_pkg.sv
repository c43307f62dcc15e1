package reasm_pkg;

  // sizing
  localparam int FLOWS = 16;
  localparam int SLICES = 4;
  localparam int FLOW_W = $clog2(FLOWS);
  localparam int SLICE_W = $clog2(SLICES);
  localparam int GFLOW_W = FLOW_W + SLICE_W;

  // beat and ring
  localparam int DATA_W = 512;
  localparam int KEEP_W = 64;
  localparam int LANE_W = 6;
  // the beat that all slices share: {flow, seq, data, keep, sop, syn, fin, policy}
  localparam int THROUGH_W = FLOW_W + 32 + DATA_W + KEEP_W + 4;
  localparam int COUNT_W = 7;
  localparam int RING_ROWS = 8;
  localparam int ROW_W = $clog2(RING_ROWS);
  localparam int BANKS = (FLOWS / 16 > 2) ? FLOWS / 16 : 2;
  localparam int BANK_W = $clog2(BANKS);
  localparam int MACRO_DEPTH = 128;
  localparam int MACRO_ADDR_W = 7;
  localparam int MACRO_W = 64;

  // Read-out: 71 bytes from the start of the ring word that holds the read
  // position. Delivery shifts by at most seven bytes and keeps 64, which ends
  // at byte 70, so the top byte of the ninth word is not carried.
  localparam int READ_BYTES = 71;
  localparam int READ_W = READ_BYTES * 8;
  localparam int NOTICE_W = 3;

  // ingress user field: {sop, fin, syn, seq, flow}
  localparam int S_TUSER_W = 3 + 32 + GFLOW_W;
  // delivery user field: {fin, seq, flow}
  localparam int M_TUSER_W = 1 + 32 + GFLOW_W;

  // scan chains of each level
  localparam int SLICE_CHAINS = 32;
  localparam int DELIVERY_CHAINS = 16;
  localparam int TOP_CORE_CHAINS = 10;
  localparam int TOP_AHB_CHAINS = 2;
  localparam int TOP_OWN_CHAINS = TOP_CORE_CHAINS + TOP_AHB_CHAINS;
  localparam int ENGINE_CHAINS = SLICES * SLICE_CHAINS + DELIVERY_CHAINS + TOP_OWN_CHAINS;

endpackage
