// Stimulus, AHB-Lite master and tests of the reassembly engine testbench
package reasm_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import reasm_pkg::*;
  import reasm_model_pkg::*;

  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CONTROL = 12'h004;
  localparam bit [11:0] A_STATUS = 12'h008;
  localparam bit [11:0] A_FLAGS = 12'h00C;
  localparam bit [11:0] A_POLICY = 12'h010;
  localparam bit [11:0] A_COUNT = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h5245_0100;

  localparam bit [1:0] T_IDLE = 2'b00;
  localparam bit [1:0] T_BUSY = 2'b01;
  localparam bit [1:0] T_NONSEQ = 2'b10;
  localparam bit [1:0] T_SEQ = 2'b11;

  // core cycles after a core reset is asserted at the port until both streams must be quiet
  localparam int RESET_SETTLE = 8;

  // A run stops at this many errors, since the rest would only repeat them.
  localparam int ERROR_LIMIT = 40;

  // Packets that may have been granted before m_axis_tready rose, while the
  // backlog was still being released. Their order is not judged.
  localparam int TURN_SKIP = 12;

  localparam int G_CLOSED = 0;
  localparam int G_OPEN = 1;
  localparam int G_FIN_SENT = 2;

  typedef struct {
    logic [DATA_W-1:0] data;
    logic [KEEP_W-1:0] keep;
    logic last;
    logic [S_TUSER_W-1:0] user;
    int pause;
  } beat_t;

  typedef struct {
    bit select;
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [1:0] trans;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    int waits;
  } ahb_op_t;

  typedef struct {
    int g;
    bit [31:0] seq;
    int length;
    bit fin;
    int version;
  } chunk_t;

  class reasm_bench;
    virtual reasm_tb_if vif;
    reasm_model model;
    prng rng;
    string test_name;
    int unsigned seed;
    int bench_errors;
    longint core_cycle;
    longint watchdog_cycles;

    // ingress driver
    beat_t ingress_queue[$];
    bit ingress_offering;
    int pause_left;
    int ingress_gap_percent;
    longint beats_accepted;
    int cycles_tready_low;

    // m_axis_tready: 0 held high, 1 held low, 2 random runs, 3 single-cycle pulses
    int ready_mode;
    int ready_percent;
    int ready_run;
    int ready_period;
    int ready_pulses;

    bit core_live;
    bit core_reset_active;
    int core_reset_cycles;
    int core_release_cycles;

    // a core reset pulse shorter than the pipeline: the model resets where s_axis_tready first falls
    bit reset_at_ready_fall;
    string ready_trace;
    int ready_trace_left;

    // delivery beat waiting for m_axis_tready
    bit held_valid;
    logic [DATA_W-1:0] held_data;
    logic [KEEP_W-1:0] held_keep;
    logic held_last;
    logic [M_TUSER_W-1:0] held_user;

    // slice and flow of each packet taken while turns are recorded
    bit turns_on;
    int turn_slices[$];
    int turn_flows[$];

    // AHB-Lite master
    ahb_op_t ahb_ops[$];
    bit ahb_go;
    bit ahb_active;
    int ahb_next;
    int ahb_in_address;
    int ahb_in_data;
    bit ahb_error_first;
    int ahb_waits;
    int other_waits_left;
    bit hresetn_assert;
    bit hresetn_release;
    int hresetn_low_cycles;

    // stimulus state of each flow
    int gen_state[ALL_FLOWS];
    bit [31:0] gen_next[ALL_FLOWS];
    bit [31:0] copy_end[ALL_FLOWS];
    int data_version;
    chunk_t chunks[$];
    int filler_flows[$];
    int filler_turn;

    // sums of the snapshots taken during traffic
    bit snapshots_on;
    bit snapshots_done;
    int snapshot_count;
    bit [31:0] snapshot_flags;
    bit [31:0] snapshot_total[SLICE_COUNT][COUNTERS];

    function new(virtual reasm_tb_if bus);
      vif = bus;
      model = new();
      bench_errors = 0;
      core_cycle = 0;
      ingress_offering = 0;
      pause_left = 0;
      ingress_gap_percent = 0;
      beats_accepted = 0;
      cycles_tready_low = 0;
      ready_mode = 0;
      ready_percent = 50;
      ready_run = 0;
      ready_period = 8;
      ready_pulses = 0;
      core_live = 0;
      core_reset_active = 0;
      core_reset_cycles = 0;
      core_release_cycles = 0;
      reset_at_ready_fall = 0;
      ready_trace = "";
      ready_trace_left = 0;
      held_valid = 0;
      turns_on = 0;
      ahb_go = 0;
      ahb_active = 0;
      other_waits_left = 0;
      hresetn_assert = 0;
      hresetn_release = 0;
      hresetn_low_cycles = 0;
      data_version = 0;
      filler_turn = 0;
      foreach (gen_state[g]) begin
        gen_state[g] = G_CLOSED;
        gen_next[g] = 0;
        copy_end[g] = 0;
      end
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rng = new(64'(seed));
      // the register test counts past 65535 events, every other test ends within about 15000 cycles
      if (!$value$plusargs("watchdog=%d", watchdog_cycles))
        watchdog_cycles = (test_name == "registers") ? 200000 : 30000;
    endfunction

    function void fail(string text);
      bench_errors++;
      if (bench_errors <= 40)
        $display("[%0.3f ns] BENCH ERROR %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------
    // ingress driver, delivery monitor and watchdog, every core cycle

    task run_core();
      forever begin
        @(posedge vif.core_clk);
        core_cycle++;
        if (core_cycle == watchdog_cycles) begin
          $display("[%0.3f ns] BENCH ERROR watchdog: test %s still running after %0d core cycles", $realtime, test_name, watchdog_cycles);
          model.report_pending();
          $display("BENCH FAIL");
          $finish;
        end
        core_step();
        if (bench_errors + model.errors >= ERROR_LIMIT) begin
          $display("[%0.3f ns] BENCH ERROR %0d errors, the run stops here", $realtime, bench_errors + model.errors);
          finish_test();
        end
      end
    endtask

    function void core_step();
      bit in_reset;
      in_reset = core_reset_active && core_reset_cycles > RESET_SETTLE;

      if (reset_at_ready_fall && vif.s_axis_tready === 1'b0) begin
        reset_at_ready_fall = 0;
        model.core_reset();
      end
      if (ready_trace_left > 0) begin
        ready_trace = {ready_trace, (vif.s_axis_tready === 1'b1) ? "1" : "0"};
        ready_trace_left--;
      end

      // ingress handshake
      if (vif.s_axis_tvalid && vif.s_axis_tready === 1'b1) begin
        if (in_reset)
          fail("s_axis beat accepted while the core is in reset");
        model.accept(vif.s_axis_tdata, vif.s_axis_tkeep, vif.s_axis_tlast, vif.s_axis_tuser, $realtime);
        beats_accepted++;
        ingress_offering = 0;
      end else if (vif.s_axis_tvalid) begin
        cycles_tready_low++;
      end
      if (core_live && !core_reset_active && vif.s_axis_tready !== 1'b0 && vif.s_axis_tready !== 1'b1)
        fail("s_axis_tready unknown");

      // next ingress beat
      if (!ingress_offering) begin
        if (pause_left > 0) begin
          pause_left--;
          vif.s_axis_tvalid <= 0;
        end else if (ingress_gap_percent > 0 && rng.chance(ingress_gap_percent)) begin
          vif.s_axis_tvalid <= 0;
        end else if (ingress_queue.size() > 0) begin
          beat_t beat;
          beat = ingress_queue.pop_front();
          if (beat.pause > 0) begin
            pause_left = beat.pause - 1;
            vif.s_axis_tvalid <= 0;
          end else begin
            vif.s_axis_tdata <= beat.data;
            vif.s_axis_tkeep <= beat.keep;
            vif.s_axis_tlast <= beat.last;
            vif.s_axis_tuser <= beat.user;
            vif.s_axis_tvalid <= 1;
            ingress_offering = 1;
          end
        end else begin
          vif.s_axis_tvalid <= 0;
        end
      end

      // delivery handshake
      if (core_live && vif.m_axis_tvalid !== 1'b0 && vif.m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid unknown");
      if (in_reset && vif.m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid high while the core is in reset");
      if (held_valid && !core_reset_active) begin
        if (vif.m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (vif.m_axis_tdata !== held_data || vif.m_axis_tkeep !== held_keep ||
                 vif.m_axis_tlast !== held_last || vif.m_axis_tuser !== held_user)
          fail("m_axis beat changed while m_axis_tready was low");
      end
      held_valid = 0;
      if (core_live && vif.m_axis_tvalid === 1'b1) begin
        logic [DATA_W-1:0] lanes;
        lanes = '0;
        for (int lane = 0; lane < KEEP_W; lane++)
          if (vif.m_axis_tkeep[lane] === 1'b1)
            lanes[8 * lane +: 8] = 8'hFF;
        if ($isunknown({vif.m_axis_tkeep, vif.m_axis_tlast, vif.m_axis_tuser}) || $isunknown(vif.m_axis_tdata & lanes))
          fail($sformatf("m_axis beat with unknown bits: keep %h user %h", vif.m_axis_tkeep, vif.m_axis_tuser));
        if (vif.m_axis_tready) begin
          if (turns_on) begin
            turn_slices.push_back(int'(vif.m_axis_tuser[GFLOW_W-1:0]) % SLICE_COUNT);
            turn_flows.push_back(int'(vif.m_axis_tuser[GFLOW_W-1:0]));
          end
          model.deliver(vif.m_axis_tdata, vif.m_axis_tkeep, vif.m_axis_tlast, vif.m_axis_tuser);
        end else begin
          held_valid = 1;
          held_data = vif.m_axis_tdata;
          held_keep = vif.m_axis_tkeep;
          held_last = vif.m_axis_tlast;
          held_user = vif.m_axis_tuser;
        end
      end

      // next m_axis_tready, low until the start-up reset has acted
      if (!core_live)
        vif.m_axis_tready <= 0;
      else case (ready_mode)
        0: vif.m_axis_tready <= 1;
        1: vif.m_axis_tready <= 0;
        default: begin
          if (ready_run == 0) begin
            ready_run = rng.range(1, 24);
            vif.m_axis_tready <= rng.chance(ready_percent);
          end
          ready_run--;
        end
        3: begin
          ready_run++;
          if (ready_pulses > 0 && ready_run >= ready_period) begin
            ready_run = 0;
            ready_pulses--;
            vif.m_axis_tready <= 1;
          end else begin
            vif.m_axis_tready <= 0;
          end
        end
      endcase

      if (core_reset_active)
        core_reset_cycles++;
      if (core_release_cycles > 0) begin
        core_release_cycles--;
        if (core_release_cycles == 0)
          core_reset_active = 0;
      end
    endfunction

    // ------------------------------------------------------------------
    // AHB-Lite master: runs ahb_ops back to back, each address phase in the
    // previous transfer's data phase, and keeps the next address through an ERROR

    task run_ahb();
      forever begin
        @(posedge vif.hclk);
        if (hresetn_assert) begin
          vif.hresetn <= 0;
          hresetn_assert = 0;
        end
        if (hresetn_release) begin
          vif.hresetn <= 1;
          hresetn_release = 0;
        end
        if (ahb_active) begin
          ahb_step();
        end else if (ahb_go) begin
          ahb_go = 0;
          ahb_active = 1;
          ahb_next = 0;
          ahb_in_address = -1;
          ahb_in_data = -1;
          ahb_error_first = 0;
          ahb_waits = 0;
          ahb_drive_next();
        end else if (vif.ahb_hresp === 1'b1 && vif.hresetn === 1'b1 && core_live) begin
          fail("AHB: HRESP high with no transfer");
        end

        // HREADYOUT stays high through an AHB reset, once the reset has reached the slave
        if (vif.hresetn === 1'b0)
          hresetn_low_cycles++;
        else
          hresetn_low_cycles = 0;
        if (core_live && hresetn_low_cycles > 3 && !ahb_active && vif.ahb_hreadyout !== 1'b1)
          fail("AHB: HREADYOUT low during an AHB reset");
      end
    endtask

    function void ahb_drive_next();
      if (ahb_next < ahb_ops.size()) begin
        vif.ahb_hsel <= ahb_ops[ahb_next].select;
        vif.ahb_haddr <= ahb_ops[ahb_next].addr;
        vif.ahb_htrans <= ahb_ops[ahb_next].trans;
        vif.ahb_hwrite <= ahb_ops[ahb_next].write;
        vif.ahb_hsize <= ahb_ops[ahb_next].size;
        ahb_in_address = ahb_next;
        ahb_next++;
      end else begin
        vif.ahb_hsel <= 0;
        vif.ahb_htrans <= T_IDLE;
        vif.ahb_hwrite <= 0;
        ahb_in_address = -1;
      end
    endfunction

    function void ahb_step();
      bit [11:0] addr;
      addr = (ahb_in_data >= 0) ? ahb_ops[ahb_in_data].addr : 12'h0;

      // data phase of the other slave on the bus: ours must stay quiet
      if (vif.other_owner === 1'b1) begin
        if (vif.ahb_hreadyout !== 1'b1 || vif.ahb_hresp !== 1'b0)
          fail($sformatf("AHB: HREADYOUT %b HRESP %b during another slave's data phase", vif.ahb_hreadyout, vif.ahb_hresp));
        if (other_waits_left > 0) begin
          other_waits_left--;
          if (other_waits_left == 0)
            vif.other_busy <= 0;
          return;
        end
      end

      if ((vif.other_owner === 1'b1) ? (vif.other_busy === 1'b0) : (vif.ahb_hreadyout === 1'b1)) begin
        if (vif.other_owner === 1'b1) begin
          // the other slave's transfer ends here
        end else if (ahb_in_data >= 0) begin
          ahb_ops[ahb_in_data].rdata = vif.ahb_hrdata;
          ahb_ops[ahb_in_data].error = (vif.ahb_hresp === 1'b1);
          if (vif.ahb_hresp !== 1'b0 && vif.ahb_hresp !== 1'b1)
            fail($sformatf("AHB %h: HRESP unknown", addr));
          if (vif.ahb_hresp === 1'b1 && !ahb_error_first)
            fail($sformatf("AHB %h: ERROR without its first cycle", addr));
          if (vif.ahb_hresp === 1'b0 && ahb_error_first)
            fail($sformatf("AHB %h: first ERROR cycle ended with OKAY", addr));
          if (!ahb_ops[ahb_in_data].write && vif.ahb_hresp === 1'b0 && ahb_ops[ahb_in_data].trans == T_NONSEQ &&
              ahb_ops[ahb_in_data].select && $isunknown(vif.ahb_hrdata))
            fail($sformatf("AHB %h: HRDATA unknown", addr));
        end else if (vif.ahb_hresp === 1'b1) begin
          fail("AHB: HRESP high outside a data phase");
        end
        ahb_error_first = 0;
        ahb_waits = 0;
        ahb_in_data = ahb_in_address;
        if (ahb_in_data >= 0)
          vif.ahb_hwdata <= ahb_ops[ahb_in_data].wdata;

        // a transfer to the other slave, with its wait states
        if (ahb_in_data >= 0 && !ahb_ops[ahb_in_data].select && ahb_ops[ahb_in_data].trans == T_NONSEQ) begin
          vif.other_owner <= 1;
          vif.other_busy <= (ahb_ops[ahb_in_data].waits > 0);
          other_waits_left = ahb_ops[ahb_in_data].waits;
        end else begin
          vif.other_owner <= 0;
          vif.other_busy <= 0;
          other_waits_left = 0;
        end
        ahb_drive_next();
        if (ahb_in_data < 0 && ahb_in_address < 0)
          ahb_active = 0;
      end else begin
        if (vif.ahb_hreadyout !== 1'b0)
          fail("AHB: HREADYOUT unknown");
        else if (ahb_in_data < 0)
          fail("AHB: HREADYOUT low with no transfer in its data phase");
        if (vif.ahb_hresp === 1'b1) begin
          if (ahb_error_first)
            fail($sformatf("AHB %h: first ERROR cycle longer than one cycle", addr));
          ahb_error_first = 1;
        end else begin
          ahb_waits++;
          if (ahb_waits == 1)
            fail($sformatf("AHB %h: wait state", addr));
        end
        if (ahb_waits > 64) begin
          fail("AHB: transfer never completed");
          ahb_active = 0;
          ahb_drive_next();
        end
      end
    endfunction

    function void ahb_add(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2,
                          bit [1:0] trans = T_NONSEQ, bit select = 1);
      ahb_op_t op;
      op.select = select;
      op.write = write;
      op.addr = addr;
      op.size = size;
      op.trans = trans;
      op.wdata = wdata;
      op.rdata = 0;
      op.error = 0;
      op.waits = 0;
      ahb_ops.push_back(op);
    endfunction

    // a transfer to another slave of the bus, which stretches its data phase
    function void ahb_add_other(bit write, int waits, bit [31:0] wdata);
      ahb_add(write, 12'h000, wdata, 3'd2, T_NONSEQ, 0);
      ahb_ops[ahb_ops.size() - 1].waits = waits;
    endfunction

    // Starts ahb_ops at the next hclk edge and waits until all are done.
    task ahb_run();
      ahb_go = 1;
      do
        @(posedge vif.hclk);
      while (ahb_go || ahb_active);
    endtask

    task ahb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
      ahb_ops.delete();
      ahb_add(0, addr, 0);
      ahb_run();
      data = ahb_ops[0].rdata;
      error = ahb_ops[0].error;
    endtask

    task ahb_write(bit [11:0] addr, bit [31:0] data, output bit error);
      ahb_ops.delete();
      ahb_add(1, addr, data);
      ahb_run();
      error = ahb_ops[0].error;
    endtask

    task expect_read(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      bit error;
      ahb_read(addr, data, error);
      if (error)
        fail($sformatf("%s: read of %h got ERROR", what, addr));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, addr, data, expected, mask));
    endtask

    task expect_error(bit write, bit [11:0] addr, bit [2:0] size, string what);
      ahb_ops.delete();
      ahb_add(write, addr, 32'hFFFF_FFFF, size);
      ahb_run();
      if (!ahb_ops[0].error)
        fail($sformatf("%s: %s of %h size %0d got OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    endtask

    task expect_write_ok(bit [11:0] addr, bit [31:0] data, string what);
      bit error;
      ahb_write(addr, data, error);
      if (error)
        fail($sformatf("%s: write of %h to %h got ERROR", what, data, addr));
    endtask

    // With busy_first, the first STATUS read must still show the bits, as it follows the write that set them.
    task wait_status_clear(bit [31:0] mask, int tries, string what, bit busy_first = 0);
      bit [31:0] data;
      bit error;
      for (int i = 0; i < tries; i++) begin
        ahb_read(A_STATUS, data, error);
        if (i == 0 && busy_first && !error && (data & mask) != mask)
          fail($sformatf("%s: first STATUS read after the write gave %h, busy bits %h not set", what, data, mask));
        if (!error && (data & mask) == 0)
          return;
      end
      fail($sformatf("%s: STATUS %h still has bits %h set", what, data, mask));
    endtask

    task wait_core_ready(bit ready, int tries, string what);
      bit [31:0] data;
      bit error;
      for (int i = 0; i < tries; i++) begin
        ahb_read(A_STATUS, data, error);
        if (!error && data[0] == ready)
          return;
      end
      fail($sformatf("%s: CORE_READY never read %0d, STATUS %h", what, ready, data));
    endtask

    // Writes a policy word and waits until the core holds it.
    task set_policy(int word, bit [31:0] value);
      for (int i = 0; i < 32 && 32 * word + i < ALL_FLOWS; i++)
        if (model.policy_table[32 * word + i] != value[i])
          model.policy_unsure[32 * word + i] = 1;
      expect_write_ok(A_POLICY + 12'(4 * word), value, "policy write");
      wait_status_clear(32'h4, 200, "policy transfer", 1);
      for (int i = 0; i < 32 && 32 * word + i < ALL_FLOWS; i++) begin
        model.policy_table[32 * word + i] = value[i];
        model.policy_unsure[32 * word + i] = 0;
      end
    endtask

    // Reads FLAGS and the 36 held counters in one back-to-back sequence.
    task read_snapshot(output bit [31:0] flags, output bit [31:0] values[SLICE_COUNT][COUNTERS], input string what);
      ahb_ops.delete();
      ahb_add(0, A_FLAGS, 0);
      for (int s = 0; s < SLICE_COUNT; s++)
        for (int c = 0; c < COUNTERS; c++)
          ahb_add(0, A_COUNT + 12'(64 * s + 4 * c), 0);
      ahb_run();
      if (ahb_ops[0].error)
        fail($sformatf("%s: FLAGS read got ERROR", what));
      flags = ahb_ops[0].rdata;
      for (int s = 0; s < SLICE_COUNT; s++)
        for (int c = 0; c < COUNTERS; c++) begin
          if (ahb_ops[1 + COUNTERS * s + c].error)
            fail($sformatf("%s: COUNT slice %0d %s got ERROR", what, s, counter_name(c)));
          values[s][c] = ahb_ops[1 + COUNTERS * s + c].rdata;
        end
    endtask

    function void compare_counts(bit [31:0] flags, bit [31:0] values[SLICE_COUNT][COUNTERS],
                                 bit [31:0] expected_flags, bit [31:0] expected[SLICE_COUNT][COUNTERS], string what);
      if (flags !== expected_flags)
        fail($sformatf("%s: FLAGS %h, expected %h", what, flags, expected_flags));
      for (int s = 0; s < SLICE_COUNT; s++)
        for (int c = 0; c < COUNTERS; c++)
          if (values[s][c] !== expected[s][c])
            fail($sformatf("%s: COUNT slice %0d %s = %0d, expected %0d", what, s, counter_name(c), values[s][c], expected[s][c]));
    endfunction

    // Writes every policy word back to back, so the later ones wait for a second transfer.
    task set_policy_table();
      bit [31:0] value[POLICY_WORDS];
      ahb_ops.delete();
      for (int k = 0; k < POLICY_WORDS; k++) begin
        value[k] = rng.next();
        for (int i = 0; i < 32 && 32 * k + i < ALL_FLOWS; i++)
          if (model.policy_table[32 * k + i] != value[k][i])
            model.policy_unsure[32 * k + i] = 1;
        ahb_add(1, A_POLICY + 12'(4 * k), value[k]);
      end
      ahb_run();
      foreach (ahb_ops[i])
        if (ahb_ops[i].error)
          fail("policy table write got ERROR");
      wait_status_clear(32'h4, 200, "policy table transfer", 1);
      for (int k = 0; k < POLICY_WORDS; k++)
        for (int i = 0; i < 32 && 32 * k + i < ALL_FLOWS; i++) begin
          model.policy_table[32 * k + i] = value[k][i];
          model.policy_unsure[32 * k + i] = 0;
        end
    endtask

    // Takes a snapshot and compares FLAGS and every counter with the model.
    task check_counters(bit clear, string what);
      bit [31:0] expected[SLICE_COUNT][COUNTERS];
      bit [31:0] expected_flags;
      bit [31:0] values[SLICE_COUNT][COUNTERS];
      bit [31:0] flags;
      expected = model.count;
      expected_flags = model.flags_word();
      expect_write_ok(A_CONTROL, clear ? 32'h3 : 32'h1, {what, " snapshot"});
      wait_status_clear(32'h2, 200, {what, " snapshot"}, 1);
      read_snapshot(flags, values, what);
      compare_counts(flags, values, expected_flags, expected, what);
      if (clear)
        model.clear_counters();
    endtask

    // Snapshots with CLEAR at random times while traffic runs; their sum must count every event once.
    task running_snapshots();
      bit [31:0] values[SLICE_COUNT][COUNTERS];
      bit [31:0] flags;
      snapshot_count = 0;
      while (snapshots_on) begin
        wait_core(150 + 50 * (snapshot_count % 9));
        if (!snapshots_on)
          break;
        expect_write_ok(A_CONTROL, 32'h3, "running snapshot");
        wait_status_clear(32'h2, 200, "running snapshot", 1);
        read_snapshot(flags, values, "running snapshot");
        snapshot_flags |= flags;
        foreach (values[s, c])
          snapshot_total[s][c] += values[s][c];
        snapshot_count++;
      end
      snapshots_done = 1;
    endtask

    // ------------------------------------------------------------------
    // resets

    task core_reset_assert();
      @(posedge vif.core_clk);
      vif.core_rst_n <= 0;
      core_reset_cycles = 0;
      core_release_cycles = 0;
      core_reset_active = 1;
    endtask

    // Releases the core reset; beats and reads from before it are gone.
    task core_reset_release();
      @(posedge vif.core_clk);
      vif.core_rst_n <= 1;
      model.core_reset();
      core_release_cycles = 2;
      foreach (gen_state[g])
        gen_state[g] = G_CLOSED;
    endtask

    function void idle_ports();
      vif.core_rst_n <= 0;
      vif.hresetn <= 0;
      vif.s_axis_tvalid <= 0;
      vif.m_axis_tready <= 0;
      vif.ahb_hsel <= 0;
      vif.ahb_htrans <= T_IDLE;
      vif.ahb_hwrite <= 0;
      vif.ahb_hsize <= 3'd2;
      vif.ahb_haddr <= 0;
      vif.ahb_hwdata <= 0;
    endfunction

    task start_up();
      idle_ports();
      repeat (24)
        @(posedge vif.core_clk);
      vif.core_rst_n <= 1;
      repeat (3)
        @(posedge vif.hclk);
      hresetn_release = 1;
      repeat (4)
        @(posedge vif.core_clk);
      core_live = 1;
      wait_core_ready(1, 400, "start-up");
    endtask

    function void finish_test();
      int total;
      total = model.errors + bench_errors;
      $display("test %s: %0d beats in, %0d of them discarded, %0d beats out, %0d bytes out, %0d core cycles, %0d errors",
               test_name, beats_accepted, model.beats_discarded, model.beats_out, model.bytes_out, core_cycle, total);
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    // ------------------------------------------------------------------
    // stimulus

    // One segment from seq; lanes past the payload and TUSER of later beats carry noise.
    function void push_segment(int g, bit [31:0] seq, int length, bit syn, bit fin, int version);
      int beats;
      beats = (length + 63) / 64;
      if (beats == 0)
        beats = 1;
      for (int k = 0; k < beats; k++) begin
        beat_t beat;
        int lanes;
        lanes = length - 64 * k;
        if (lanes > 64)
          lanes = 64;
        if (lanes < 0)
          lanes = 0;
        for (int w = 0; w < 16; w++)
          beat.data[32 * w +: 32] = rng.next();
        for (int lane = 0; lane < lanes; lane++)
          beat.data[8 * lane +: 8] = payload_byte(g, seq + 32'(64 * k + lane), version);
        beat.keep = keep_mask(lanes);
        beat.last = (k == beats - 1);
        if (k == 0) begin
          beat.user = {1'b1, fin, syn, seq, GFLOW_W'(g)};
        end else begin
          beat.user = '0;
          beat.user[31:0] = rng.next();
          beat.user[S_TUSER_W-2:32] = rng.next();
        end
        beat.pause = 0;
        ingress_queue.push_back(beat);
      end
    endfunction

    // a segment of one beat whose TKEEP may have gaps
    function void push_sparse_beat(int g, bit [31:0] seq, bit [63:0] keep, bit fin, int version);
      beat_t beat;
      for (int w = 0; w < 16; w++)
        beat.data[32 * w +: 32] = rng.next();
      for (int lane = 0; lane < 64; lane++)
        if (keep[lane])
          beat.data[8 * lane +: 8] = payload_byte(g, seq + 32'(lane), version);
      beat.keep = keep;
      beat.last = 1;
      beat.user = {1'b1, fin, 1'b0, seq, GFLOW_W'(g)};
      beat.pause = 0;
      ingress_queue.push_back(beat);
    endfunction

    // the first beats of a fin segment, without its last beat
    function void push_cut_segment(int g, bit [31:0] seq, int length, int beats_kept);
      int beats;
      beats = (length + 63) / 64;
      push_segment(g, seq, length, 0, 1, 0);
      repeat (beats - beats_kept)
        void'(ingress_queue.pop_back());
    endfunction

    // idle cycles between the beats queued from index first on
    function void space_beats(int first, int cycles);
      beat_t beats[$];
      beat_t idle;
      while (ingress_queue.size() > first)
        beats.push_front(ingress_queue.pop_back());
      idle.data = '0;
      idle.keep = '0;
      idle.last = 0;
      idle.user = '0;
      idle.pause = cycles;
      foreach (beats[i]) begin
        if (i > 0 && cycles > 0)
          ingress_queue.push_back(idle);
        ingress_queue.push_back(beats[i]);
      end
    endfunction

    function void push_pause(int cycles);
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      beat.last = 0;
      beat.user = '0;
      beat.pause = cycles;
      if (cycles > 0)
        ingress_queue.push_back(beat);
    endfunction

    // a beat without sop, outside any segment
    function void push_stray_beat(int g, bit [31:0] seq);
      beat_t beat;
      for (int w = 0; w < 16; w++)
        beat.data[32 * w +: 32] = rng.next();
      beat.keep = '1;
      beat.last = 1;
      beat.user = {3'b000, seq, GFLOW_W'(g)};
      beat.pause = 0;
      ingress_queue.push_back(beat);
    endfunction

    function void open_flow(int g, bit [31:0] seq, int length);
      push_segment(g, seq, length, 1, 0, 0);
      gen_state[g] = G_OPEN;
      gen_next[g] = seq + 32'(length);
      copy_end[g] = gen_next[g];
    endfunction

    function void open_random(int g, int lane, int max_payload, int min_payload = 0);
      bit [31:0] seq;
      int length;
      seq = random_seq(lane);
      length = rng.range(min_payload, max_payload);
      open_flow(g, seq, length);
    endfunction

    function void send_next(int g, int length);
      push_segment(g, gen_next[g], length, 0, 0, 0);
      gen_next[g] += 32'(length);
    endfunction

    function void finish_flow(int g, int length);
      push_segment(g, gen_next[g], length, 0, 1, 0);
      gen_next[g] += 32'(length);
      gen_state[g] = G_FIN_SENT;
    endfunction

    function bit [31:0] random_seq(int lane);
      bit [31:0] seq;
      seq = rng.next();
      seq[5:0] = 6'(lane);
      return seq;
    endfunction

    function int slice_flow(int slice, int index);
      return SLICE_COUNT * index + slice;
    endfunction

    // the flows of one policy word
    function void policy_word_unsure(int word);
      for (int i = 0; i < 32 && 32 * word + i < ALL_FLOWS; i++)
        model.policy_unsure[32 * word + i] = 1;
    endfunction

    function void policy_word_settled(int word, bit [31:0] value);
      for (int i = 0; i < 32 && 32 * word + i < ALL_FLOWS; i++) begin
        model.policy_table[32 * word + i] = value[i];
        model.policy_unsure[32 * word + i] = 0;
      end
    endfunction

    // the next total bytes of a flow as chunks in random order, kept per flow
    function void add_shuffled(int g, int total, int max_chunk, bit fin_last);
      chunk_t list[$];
      int offset;
      offset = 0;
      while (offset < total) begin
        chunk_t chunk;
        chunk.g = g;
        chunk.seq = gen_next[g] + 32'(offset);
        chunk.length = rng.range(1, max_chunk);
        if (offset + chunk.length > total)
          chunk.length = total - offset;
        chunk.fin = 0;
        chunk.version = 0;
        offset += chunk.length;
        if (offset == total && fin_last)
          chunk.fin = 1;
        list.push_back(chunk);
      end
      for (int i = list.size() - 1; i > 0; i--) begin
        chunk_t t;
        int j;
        j = rng.below(i + 1);
        t = list[i];
        list[i] = list[j];
        list[j] = t;
      end
      foreach (list[i])
        chunks.push_back(list[i]);
      gen_next[g] += 32'(total);
      if (fin_last)
        gen_state[g] = G_FIN_SENT;
    endfunction

    // Sends the waiting chunks at random, each flow's chunks in their own order.
    // One flat list, because a large array of queues misbehaved in the simulator at 192 flows.
    function void push_interleaved();
      while (chunks.size() > 0) begin
        int g;
        int first;
        chunk_t chunk;
        g = chunks[rng.below(chunks.size())].g;
        first = 0;
        while (chunks[first].g != g)
          first++;
        chunk = chunks[first];
        chunks.delete(first);
        push_segment(chunk.g, chunk.seq, chunk.length, 0, chunk.fin, chunk.version);
      end
    endfunction

    // Two copies of a range ahead of a hole, then the hole: the policy picks the bytes.
    function void push_overlap_probe(int g);
      bit [31:0] head;
      head = gen_next[g];
      push_segment(g, head + 8, 32, 0, 0, ++data_version);
      push_segment(g, head + 8, 32, 0, 0, ++data_version);
      push_segment(g, head, 8, 0, 0, 0);
      gen_next[g] = head + 40;
    endfunction

    // in-order single-beat segments of other flows
    function void push_filler(int beats);
      for (int i = 0; i < beats; i++) begin
        int g;
        g = filler_flows[filler_turn % filler_flows.size()];
        filler_turn++;
        send_next(g, 64);
      end
    endfunction

    // random traffic over open flows: in order, shuffled ranges and copies ahead of the head
    function void push_random_traffic(int flows[$], int beats, int max_segment, int shuffle_percent, int copy_percent);
      int target;
      target = ingress_queue.size() + beats;
      while (ingress_queue.size() < target) begin
        int g;
        int choice;
        g = flows[rng.below(flows.size())];
        if (gen_state[g] != G_OPEN)
          continue;
        choice = rng.below(100);
        if (choice < shuffle_percent) begin
          int total;
          int chunk;
          total = rng.range(2, 448);
          chunk = rng.range(8, 160);
          add_shuffled(g, total, chunk, 0);
          push_interleaved();
        end else if (choice < shuffle_percent + copy_percent) begin
          int offset;
          int length;
          offset = rng.range(0, 200);
          length = rng.range(1, 200);
          push_segment(g, gen_next[g] + 32'(offset), length, 0, 0, ++data_version);
          if (copy_end[g] - gen_next[g] >= 32'h8000_0000 || 32'(offset + length) > copy_end[g] - gen_next[g])
            copy_end[g] = gen_next[g] + 32'(offset + length);
        end else begin
          send_next(g, rng.range(1, max_segment));
        end
      end
    endfunction

    // closes every open flow, with a fin segment past any copy sent ahead
    function void push_closes(int flows[$]);
      foreach (flows[i]) begin
        int g;
        int length;
        g = flows[i];
        if (gen_state[g] != G_OPEN)
          continue;
        length = 0;
        if (copy_end[g] - gen_next[g] < 32'h8000_0000)
          length = int'(copy_end[g] - gen_next[g]);
        if (length == 0 && rng.chance(50))
          length = rng.range(1, 300);
        finish_flow(g, length);
      end
    endfunction

    // ------------------------------------------------------------------
    // waits

    task wait_core(int cycles);
      repeat (cycles)
        @(posedge vif.core_clk);
    endtask

    task wait_ingress_empty(int timeout_cycles, string what);
      int waited;
      waited = 0;
      while (ingress_queue.size() > 0 || ingress_offering || pause_left > 0) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("%s: ingress still has %0d beats after %0d cycles", what, ingress_queue.size(), timeout_cycles));
          finish_test();
        end
      end
    endtask

    // all beats sent and every released byte delivered
    task wait_quiet(int timeout_cycles, string what);
      int waited;
      wait_ingress_empty(timeout_cycles, what);
      waited = 0;
      while (!model.quiet()) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("%s: delivery incomplete after %0d cycles", what, timeout_cycles));
          model.report_pending();
          finish_test();
        end
      end
      wait_core(64);
    endtask

    task wait_all_closed(int flows[$], int timeout_cycles, string what);
      wait_quiet(timeout_cycles, what);
      foreach (flows[i]) begin
        if (model.flows[flows[i]].open)
          fail($sformatf("%s: flow %0d still open", what, flows[i]));
        gen_state[flows[i]] = G_CLOSED;
      end
    endtask

    function void check_no_beyond(string what);
      for (int s = 0; s < SLICE_COUNT; s++)
        if (model.count[s][C_BEYOND] != 0)
          fail($sformatf("%s: %0d bytes beyond the window in slice %0d", what, model.count[s][C_BEYOND], s));
    endfunction

    // ------------------------------------------------------------------
    // test selection

    task run_test();
      $display("test %s seed %0d", test_name, seed);
      // these bring the engine up with POLICY written while the core is in reset
      if (test_name != "policy_reset" && test_name != "core_reset")
        start_up();
      case (test_name)
        "workload": test_workload();
        "reorder": test_reorder();
        "overlap_first": test_overlap(0);
        "overlap_last": test_overlap(1);
        "window": test_window();
        "backpressure": test_backpressure();
        "open_close": test_open_close();
        "core_reset": test_core_reset();
        "ahb_reset": test_ahb_reset();
        "registers": test_registers();
        "line_rate": test_line_rate();
        "cases": test_cases();
        "policy_reset": test_policy_reset();
        "reset_pulse": test_reset_pulse();
        "policy_map": test_policy_map();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test();
    endtask

    // ------------------------------------------------------------------
    // 1. sustained workload and the throughput figure

    task test_workload();
      int flows[$];
      int line_flow;
      int target;
      longint accepted_bytes;
      longint clean;
      real span_ns;
      real gbps;

      if (!$value$plusargs("beats=%d", target))
        target = 8000;
      ready_mode = 0;
      line_flow = 9;
      for (int g = 0; g < ALL_FLOWS && g < 64; g++)
        flows.push_back(g);

      foreach (flows[i]) begin
        int g;
        g = flows[i];
        if (g == line_flow)
          open_flow(g, random_seq(52), 64);
        else
          open_random(g, rng.below(64), 199, 1);
      end

      // in order; the line-rate flow keeps seq mod 64 = 52 on every beat
      while (ingress_queue.size() < target) begin
        if (rng.chance(4)) begin
          repeat (rng.range(1, 3))
            send_next(line_flow, 8960);
        end else begin
          int g;
          g = flows[rng.below(flows.size())];
          send_next(g, rng.range(1, 1460));
        end
      end
      foreach (flows[i])
        finish_flow(flows[i], rng.range(1, 400));

      wait_all_closed(flows, 100000, "workload");
      check_no_beyond("workload");

      accepted_bytes = 0;
      for (int s = 0; s < SLICE_COUNT; s++)
        accepted_bytes += model.count[s][C_ACCEPTED];
      if (accepted_bytes != model.bytes_out)
        fail($sformatf("workload: %0d bytes accepted, %0d delivered", accepted_bytes, model.bytes_out));
      check_counters(1, "workload");

      clean = model.delivered_clean_beats();
      span_ns = (model.last_beat_time - model.first_beat_time);
      gbps = (span_ns > 0) ? 512.0 * real'(clean) / span_ns : 0.0;
      $display("workload: %0d beats accepted, %0d fully delivered, %0.1f ns from first to last, s_axis_tready low for %0d cycles",
               model.beats_in, clean, span_ns, cycles_tready_low);
      $display("FIGURE ingress_gbps %0.1f", gbps);
      if (gbps < 460.0)
        fail($sformatf("workload: ingress %0.1f Gb/s is below 460", gbps));
    endtask

    // ------------------------------------------------------------------
    // 2. reorder within flows

    task test_reorder();
      int flows[$];
      int lanes[12] = '{0, 1, 52, 63, 17, 40, 5, 33, 60, 8, 31, 2};
      ready_mode = 0;
      for (int i = 0; i < 12; i++)
        flows.push_back(slice_flow(i % 4, 3 + i / 4));

      foreach (flows[i]) begin
        if (i == 5)
          open_flow(flows[i], 32'hFFFF_FEC0 + 32'(lanes[i]), 0);
        else if (i % 2 == 0)
          open_flow(flows[i], random_seq(lanes[i]), 0);
        else
          open_random(flows[i], lanes[i], 130);
      end

      // whole windows up to the last byte the window takes, in random order
      for (int round = 0; round < 10; round++) begin
        foreach (flows[i]) begin
          int g;
          int span;
          g = flows[i];
          span = 512 - int'(gen_next[g][5:0]);
          add_shuffled(g, span, (round % 3 == 0) ? 8 : (round % 3 == 1) ? 64 : 200, 0);
        end
        push_interleaved();
      end

      // far chunk first, then the rest
      foreach (flows[i]) begin
        int g;
        bit [31:0] head;
        g = flows[i];
        head = gen_next[g];
        push_segment(g, head + 384, 64, 0, 0, 0);
        push_segment(g, head + 1, 383, 0, 0, 0);
        push_segment(g, head, 1, 0, 0, 0);
        gen_next[g] = head + 448;
      end

      // the fin chunk may arrive first
      foreach (flows[i])
        add_shuffled(flows[i], rng.range(1, 400), 100, 1);
      push_interleaved();

      wait_all_closed(flows, 40000, "reorder");
      check_no_beyond("reorder");
      check_counters(1, "reorder");
    endtask

    // ------------------------------------------------------------------
    // 3 and 4. overlap under each policy, copies one to several cycles apart

    task test_overlap(bit policy);
      int subjects[$];
      int spacings[6] = '{1, 2, 3, 4, 6, 9};
      int turn;
      ready_mode = 0;
      if (policy)
        for (int k = 0; k < POLICY_WORDS; k++)
          set_policy(k, 32'hFFFF_FFFF);

      for (int s = 0; s < SLICE_COUNT; s++) begin
        subjects.push_back(slice_flow(s, 1));
        subjects.push_back(slice_flow(s, 7));
        filler_flows.push_back(slice_flow(s, FLOWS - 4));
      end
      foreach (subjects[i])
        open_flow(subjects[i], random_seq(rng.below(64)), 0);
      foreach (filler_flows[i])
        open_flow(filler_flows[i], random_seq(rng.below(64)), 64);

      turn = 0;
      foreach (spacings[k]) begin
        for (int kind = 0; kind < 6; kind++) begin
          int g;
          bit [31:0] head;
          int gap;
          g = subjects[turn % subjects.size()];
          turn++;
          head = gen_next[g];
          gap = spacings[k] - 1;
          case (kind)
            0: begin
              // same range twice ahead of a hole
              push_segment(g, head + 16, 64, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head + 16, 64, 0, 0, ++data_version);
              push_filler(2);
              push_segment(g, head, 16, 0, 0, 0);
              gen_next[g] = head + 80;
            end
            1: begin
              // the first copy completes the prefix, the second is a duplicate
              push_segment(g, head, 64, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head, 64, 0, 0, ++data_version);
              gen_next[g] = head + 64;
            end
            2: begin
              push_segment(g, head, 40, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head + 20, 70, 0, 0, ++data_version);
              gen_next[g] = head + 90;
            end
            3: begin
              // the second copy fills the hole and overlaps the first
              push_segment(g, head + 10, 40, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head, 30, 0, 0, ++data_version);
              gen_next[g] = head + 50;
            end
            4: begin
              push_segment(g, head + 5, 128, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head + 5, 128, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head + 37, 63, 0, 0, ++data_version);
              push_filler(1);
              push_segment(g, head, 5, 0, 0, 0);
              gen_next[g] = head + 133;
            end
            default: begin
              // several beats across rows
              push_segment(g, head + 70, 230, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head + 64, 246, 0, 0, ++data_version);
              push_filler(gap);
              push_segment(g, head, 70, 0, 0, ++data_version);
              gen_next[g] = head + 310;
            end
          endcase
        end
      end

      // copies of bytes released long ago
      foreach (subjects[i]) begin
        int g;
        g = subjects[i];
        push_segment(g, gen_next[g] - 200, 150, 0, 0, ++data_version);
      end

      foreach (subjects[i])
        finish_flow(subjects[i], rng.range(0, 100));
      foreach (filler_flows[i])
        finish_flow(filler_flows[i], 0);
      wait_all_closed(subjects, 40000, "overlap");
      wait_all_closed(filler_flows, 40000, "overlap");
      check_no_beyond("overlap");
      if (policy == 0)
        for (int s = 0; s < SLICE_COUNT; s++)
          if (model.count[s][C_OVERWRITTEN] != 0)
            fail("overlap: bytes overwritten under first copy wins");
      check_counters(1, "overlap");
    endtask

    // ------------------------------------------------------------------
    // 5. window overflow and wrap with the output stopped

    task test_window();
      int flows[$];
      int stalled;
      int f1;
      int f2;
      int f3;
      int f4;
      bit [31:0] head;
      bit [31:0] window_end;

      f1 = slice_flow(0, 2);
      f2 = slice_flow(1, 2);
      f3 = slice_flow(2, 2);
      f4 = slice_flow(3, 2);

      // three laps of the ring through the sequence wrap, output stopped
      ready_mode = 1;
      open_flow(f1, 32'hFFFF_FE34, 64);
      send_next(f1, 1500);
      open_flow(f2, random_seq(0), 0);
      send_next(f2, 800);
      open_flow(f3, random_seq(17), 100);
      send_next(f3, 1000);
      wait_core(800);
      if (cycles_tready_low == 0)
        fail("window: s_axis_tready never fell with the output stopped");
      if (ingress_queue.size() == 0 && !ingress_offering)
        fail("window: every beat was taken with the output stopped");
      stalled = cycles_tready_low;
      $display("window: s_axis_tready low for %0d cycles, %0d beats waiting", stalled, ingress_queue.size());
      ready_mode = 0;
      wait_quiet(20000, "window drain");

      // held beats loaded as a read moves the tail, tail lanes 29 and 53
      window_read_race(f3, 29, 12);
      window_read_race(f3, 53, 9);

      // bytes at or beyond floor64(head) + 512 dropped behind a hole
      ready_mode = 1;
      open_flow(f4, random_seq(20), 0);
      head = gen_next[f4];
      window_end = {head[31:6], 6'd0} + 512;
      push_segment(f4, head + 10, int'(window_end - head) + 90, 0, 0, 0);
      push_segment(f4, head, 10, 0, 0, 0);
      push_segment(f4, window_end, 100, 0, 0, ++data_version);
      gen_next[f4] = window_end + 100;
      send_next(f4, 700);
      wait_core(600);
      ready_mode = 0;
      wait_quiet(20000, "window drop");
      if (model.count[3][C_BEYOND] != 100)
        fail($sformatf("window: model counts %0d bytes beyond, expected 100", model.count[3][C_BEYOND]));

      // one beat across head + 2^31, beyond the window below it and duplicate from it
      push_segment(f4, gen_next[f4] + 32'h8000_0000 - 32'd32, 64, 0, 0, ++data_version);
      push_segment(f2, gen_next[f2] + 32'h8000_0000 - 32'd1, 9, 0, 0, ++data_version);

      // traffic over all slices with long stops of the output
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 3; i++)
          flows.push_back(slice_flow(s, 8 + i));
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 300);
      push_random_traffic(flows, 1200, 1460, 15, 0);
      for (int stretch = 0; stretch < 6; stretch++) begin
        ready_mode = 1;
        wait_core(rng.range(200, 500));
        ready_mode = 2;
        ready_percent = 60;
        wait_core(rng.range(50, 200));
      end
      ready_mode = 0;
      flows.push_back(f1);
      flows.push_back(f2);
      flows.push_back(f3);
      flows.push_back(f4);
      push_closes(flows);
      wait_all_closed(flows, 40000, "window");
      check_counters(1, "window");
    endtask

    // One read a pulse of m_axis_tready, with the ring full. Short beats at a
    // row start wait three rows ahead of the row before them, so each is loaded
    // into P1 two rows past the read-out bound, and a read can land in that
    // cycle. The duplicates between them sweep the cycle of the load against
    // the read. The bytes must all arrive, and none may count as beyond.
    task window_read_race(int g, int lane, int period);
      bit [31:0] start;
      bit [31:0] first_row;
      bit [31:0] row;
      int rows;
      int probe[$];
      int beyond;

      if (gen_next[g][5:0] != 6'(lane)) begin
        send_next(g, int'(6'(lane) - gen_next[g][5:0]));
        wait_quiet(4000, "read race, lane");
      end
      beyond = model.count[g % SLICE_COUNT][C_BEYOND];
      ready_mode = 1;

      // Whole beats from the tail first fill the ring and the reads in
      // flight, so that every read takes 64 bytes and the tail keeps its lane.
      send_next(g, 64 * 24);
      start = gen_next[g];
      first_row = {start[31:6], 6'd0} + 64;
      rows = 56;
      for (int j = 0; j < rows; j++)
        probe.push_back(0);
      push_segment(g, start, int'(first_row - start), 0, 0, 0);
      for (int j = 0; j < rows; j++) begin
        row = first_row + 32'(64 * j);
        push_segment(g, row + 32'(probe[j]), 64 - probe[j], 0, 0, 0);
        if (j % 2 == 0 && j + 3 < rows) begin
          repeat ((j / 2) % period)
            push_segment(g, start - 32'd200, 1, 0, 0, 0);
          probe[j + 3] = 1 + (j / 2) % 16;
          push_segment(g, row + 32'(64 * 3), probe[j + 3], 0, 0, 0);
        end
      end
      gen_next[g] = first_row + 32'(64 * rows);
      wait_core(300);
      ready_run = 0;
      ready_period = period;
      ready_pulses = rows + 40;
      ready_mode = 3;
      wait_core(period * (rows + 40) + 8);
      ready_mode = 0;
      wait_quiet(4000, "read race");
      if (model.count[g % SLICE_COUNT][C_BEYOND] != beyond)
        fail($sformatf("read race: %0d bytes beyond the window", model.count[g % SLICE_COUNT][C_BEYOND] - beyond));

      // the rest of the test would only wait on the same flow
      if (bench_errors + model.errors > 0)
        finish_test();
    endtask

    // ------------------------------------------------------------------
    // 6. random output backpressure

    task test_backpressure();
      int flows[$];
      int rounds;
      if (!$value$plusargs("rounds=%d", rounds))
        rounds = 4;
      for (int round = 0; round < rounds; round++) begin
        flows.delete();
        set_policy_table();
        while (flows.size() < 32) begin
          int g;
          bit taken;
          g = rng.below(ALL_FLOWS);
          taken = 0;
          foreach (flows[i])
            if (flows[i] == g)
              taken = 1;
          if (!taken)
            flows.push_back(g);
        end
        foreach (flows[i])
          open_random(flows[i], rng.below(64), 200);
        ready_mode = 2;
        ready_percent = rng.range(20, 80);
        ingress_gap_percent = rng.range(0, 20);
        push_random_traffic(flows, 900, 1000, 15, 15);
        push_closes(flows);

        // counters read and cleared while the traffic runs
        snapshot_flags = 0;
        foreach (snapshot_total[s, c])
          snapshot_total[s][c] = 0;
        snapshots_on = 1;
        snapshots_done = 0;
        fork
          running_snapshots();
        join_none
        wait_all_closed(flows, 60000, $sformatf("backpressure round %0d", round));
        snapshots_on = 0;
        while (!snapshots_done)
          @(posedge vif.hclk);
        begin
          bit [31:0] values[SLICE_COUNT][COUNTERS];
          bit [31:0] flags;
          expect_write_ok(A_CONTROL, 32'h3, "last snapshot");
          wait_status_clear(32'h2, 200, "last snapshot", 1);
          read_snapshot(flags, values, "last snapshot");
          snapshot_flags |= flags;
          foreach (values[s, c])
            snapshot_total[s][c] += values[s][c];
          $display("backpressure round %0d: %0d snapshots during traffic", round, snapshot_count);
          compare_counts(snapshot_flags, snapshot_total, model.flags_word(), model.count,
                         $sformatf("backpressure round %0d, sum of snapshots", round));
          model.clear_counters();
        end
        check_no_beyond("backpressure");
      end
      slices_in_turn();
      check_counters(0, "backpressure, after the last clear");
      ready_mode = 0;
      ingress_gap_percent = 0;
    endtask

    // Flows fill their rings while m_axis_tready is low, two in every slice
    // and then unevenly, with idle slices. Once it rises, every slice with a
    // backlog has reads waiting until the backlog is gone, so the slices
    // that still hold one must take turns, and so must the flows within each
    // slice. The last round leaves ten flows of one slice with eight reads
    // each, so that the slice has more than 64 reads ready at once.
    task slices_in_turn();
      int shares[4][SLICE_COUNT] = '{'{2, 2, 2, 2}, '{2, 0, 3, 1}, '{3, 1, 0, 2}, '{2, 0, 10, 1}};
      int locals[10] = '{7, 10, 12, 15, 3, 5, 9, 11, 13, 14};
      foreach (shares[round]) begin
        int flows[$];
        string what;
        what = $sformatf("slices in turn, round %0d", round);
        ready_mode = 1;
        for (int s = 0; s < SLICE_COUNT; s++)
          for (int i = 0; i < shares[round][s]; i++)
            flows.push_back(slice_flow(s, locals[i]));
        foreach (flows[i]) begin
          int lane;
          lane = rng.below(64);
          open_flow(flows[i], random_seq(lane), 0);
          send_next(flows[i], 512 - lane);
        end
        wait_ingress_empty(4000, what);
        wait_core(40);

        turn_slices.delete();
        turn_flows.delete();
        turns_on = 1;
        ready_mode = 0;
        wait_quiet(4000, what);
        turns_on = 0;
        check_turns(TURN_SKIP, what);
        check_flow_turns(TURN_SKIP, what);

        push_closes(flows);
        wait_all_closed(flows, 4000, {what, ", close"});
      end
    endtask

    // Round-robin between slices: from packet skip on, between two packets
    // of one slice every other slice sends at most one packet, and exactly
    // one if it still has packets to come.
    function void check_turns(int skip, string what);
      int pairs;
      string order;
      pairs = 0;
      for (int i = skip; i < turn_slices.size(); i++) begin
        int s;
        int k;
        int between[SLICE_COUNT];
        int after[SLICE_COUNT];
        s = turn_slices[i];
        k = i + 1;
        while (k < turn_slices.size() && turn_slices[k] != s)
          k++;
        if (k == turn_slices.size())
          continue;
        foreach (between[t]) begin
          between[t] = 0;
          after[t] = 0;
        end
        for (int j = i + 1; j < k; j++)
          between[turn_slices[j]]++;
        for (int j = k + 1; j < turn_slices.size(); j++)
          after[turn_slices[j]]++;
        for (int t = 0; t < SLICE_COUNT; t++) begin
          if (t == s)
            continue;
          if (between[t] > 1)
            fail($sformatf("%s: packets %0d and %0d of slice %0d have %0d packets of slice %0d between them",
                           what, i, k, s, between[t], t));
          else if (between[t] == 0 && after[t] > 0)
            fail($sformatf("%s: packets %0d and %0d of slice %0d pass over slice %0d, which still has %0d packets",
                           what, i, k, s, t, after[t]));
        end
        pairs++;
      end
      order = "";
      for (int i = 0; i < turn_slices.size() && i < 32; i++)
        order = {order, $sformatf("%0d", turn_slices[i])};
      $display("%s: %0d packets, %0d pairs judged, slices in order %s...", what, turn_slices.size(), pairs, order);
      if (pairs < 16)
        fail($sformatf("%s: only %0d pairs of packets judged", what, pairs));
    endfunction

    // Round-robin between the ready flows of one slice, as check_turns does
    // for the slices: from packet skip on, between two packets of one flow
    // every other flow of its slice sends at most one packet, and exactly one
    // if it still has packets to come.
    function void check_flow_turns(int skip, string what);
      int pairs;
      pairs = 0;
      for (int i = skip; i < turn_flows.size(); i++) begin
        int g;
        int k;
        int between[ALL_FLOWS];
        int after[ALL_FLOWS];
        g = turn_flows[i];
        k = i + 1;
        while (k < turn_flows.size() && turn_flows[k] != g)
          k++;
        if (k == turn_flows.size())
          continue;
        foreach (between[h]) begin
          between[h] = 0;
          after[h] = 0;
        end
        for (int j = i + 1; j < k; j++)
          between[turn_flows[j]]++;
        for (int j = k + 1; j < turn_flows.size(); j++)
          after[turn_flows[j]]++;
        for (int h = g % SLICE_COUNT; h < ALL_FLOWS; h += SLICE_COUNT) begin
          if (h == g)
            continue;
          if (between[h] > 1)
            fail($sformatf("%s: packets %0d and %0d of flow %0d have %0d packets of flow %0d between them",
                           what, i, k, g, between[h], h));
          else if (between[h] == 0 && after[h] > 0)
            fail($sformatf("%s: packets %0d and %0d of flow %0d pass over flow %0d, which still has %0d packets",
                           what, i, k, g, h, after[h]));
        end
        pairs++;
      end
      $display("%s: %0d pairs of packets of one flow judged", what, pairs);
      if (pairs < 16)
        fail($sformatf("%s: only %0d pairs of packets of one flow judged", what, pairs));
    endfunction

    // ------------------------------------------------------------------
    // 7. flow open and close

    task test_open_close();
      int a;
      int b;
      int c;
      int d;
      int e;
      int flows[$];
      bit [31:0] head;
      bit [31:0] seq;
      ready_mode = 0;
      a = slice_flow(0, 4);
      b = slice_flow(1, 4);
      c = slice_flow(2, 4);
      d = slice_flow(3, 4);
      e = slice_flow(0, 5);

      // beats without sop from power-up are discarded
      push_stray_beat(a, 32'd1000);
      push_stray_beat(b, 32'd2000);

      // unaligned opening seq, bare SYN then data
      open_flow(a, random_seq(40), 0);
      push_pause(20);
      send_next(a, 1000);
      // syn with one byte in its row, then beats back to back
      open_flow(b, random_seq(63), 1);
      send_next(b, 300);
      send_next(b, 64);
      // bare SYN directly followed by data
      open_flow(c, random_seq(5), 0);
      send_next(c, 200);
      open_flow(d, random_seq(0), 150);
      wait_quiet(4000, "open");

      // syn on an open flow, then ordinary data still taken
      push_segment(a, random_seq(0), 150, 1, 0, ++data_version);
      send_next(a, 100);
      // segment for a flow never opened
      push_segment(e, random_seq(3), 130, 0, 0, 0);
      // beat without sop after a segment's last beat
      push_stray_beat(b, gen_next[b]);
      send_next(b, 70);

      // a sop cuts a fin segment short, so its fin is lost and the next beat starts afresh
      head = gen_next[b];
      push_cut_segment(b, head, 250, 1);
      push_segment(c, gen_next[c], 100, 0, 0, 0);
      gen_next[c] += 100;
      push_cut_segment(b, head + 64, 300, 2);
      gen_next[b] = head + 192;
      send_next(b, 30);
      wait_quiet(4000, "rejects");

      // bare FIN after all data has left
      finish_flow(a, 0);
      // fin on the last beat of a data segment
      finish_flow(b, 100);
      // fin segment ahead of a hole, and bytes past the fin offset
      head = gen_next[c];
      push_segment(c, head + 100, 100, 0, 1, 0);
      push_segment(c, head + 150, 110, 0, 0, ++data_version);
      push_segment(c, head + 100, 100, 0, 1, ++data_version);
      push_segment(c, head, 100, 0, 0, 0);
      gen_next[c] = head + 200;
      gen_state[c] = G_FIN_SENT;
      // fin offset on a row boundary, five beats
      finish_flow(d, 320 - int'(gen_next[d][5:0]));
      flows = '{a, b, c, d};
      wait_all_closed(flows, 4000, "close");

      // closed flow gets a segment, then the index is reused with stale rows
      push_segment(a, gen_next[a], 64, 0, 0, 0);
      seq = gen_next[a] + 32'd1044;
      seq[5:0] = 6'd20;
      open_flow(a, seq, 0);
      head = gen_next[a];
      push_segment(a, head + 40, 60, 0, 0, 0);
      push_pause(200);
      push_segment(a, head + 200, 100, 0, 0, 0);
      push_segment(a, head + 350, 140, 0, 0, 0);
      push_pause(200);
      push_segment(a, head, 40, 0, 0, 0);
      push_pause(50);
      push_segment(a, head + 300, 50, 0, 0, 0);
      push_segment(a, head + 100, 100, 0, 0, 0);
      gen_next[a] = head + 490;
      send_next(a, 900);

      // refill b's old rows, close, reopen right behind its old data
      open_flow(b, gen_next[b] + 32'd7, 0);
      add_shuffled(b, 448, 64, 0);
      push_interleaved();
      wait_quiet(4000, "reuse");

      // SYN and FIN in one segment, with and without payload
      push_segment(c, random_seq(9), 90, 1, 1, 0);
      gen_state[c] = G_FIN_SENT;
      push_segment(d, random_seq(44), 0, 1, 1, 0);
      gen_state[d] = G_FIN_SENT;
      finish_flow(a, 0);
      finish_flow(b, 5);
      flows = '{a, b, c, d};
      wait_all_closed(flows, 4000, "syn and fin");

      // TKEEP with gaps: each kept lane is its byte, and a fin beat ends after its last kept lane
      open_flow(c, random_seq(30), 0);
      head = gen_next[c];
      push_sparse_beat(c, head + 64, 64'hF0F0_0000_FFFF_000F, 0, ++data_version);
      push_sparse_beat(c, head + 128, 64'h0000_0000_0000_0203, 1, 0);
      push_segment(c, head, 64, 0, 0, 0);
      push_segment(c, head + 64, 74, 0, 0, 0);
      gen_next[c] = head + 138;
      gen_state[c] = G_FIN_SENT;
      flows = '{c};
      wait_all_closed(flows, 4000, "TKEEP with gaps");

      // fin offsets below the head: one flow still holds released bytes, the other has sent them all
      ready_mode = 1;
      open_flow(e, random_seq(12), 0);
      send_next(e, 440);
      push_segment(e, gen_next[e] - 32'd100, 0, 0, 1, 0);
      gen_state[e] = G_FIN_SENT;
      wait_ingress_empty(4000, "fin below the head");
      wait_core(50);
      ready_mode = 0;
      open_flow(b, random_seq(40), 0);
      send_next(b, 100);
      wait_quiet(4000, "fin below the head");
      push_segment(b, gen_next[b] - 32'd30, 0, 0, 1, 0);
      gen_state[b] = G_FIN_SENT;
      flows = '{b, e};
      wait_all_closed(flows, 4000, "fin below the head");
      check_counters(1, "open and close");
      close_races();
    endtask

    // Beats that race the read of their flow's fin may be taken for the open
    // or the closed flow, so the counts of these rounds are cleared unchecked.
    // Each round opens the flows again only after the fin packets have left,
    // which must always work, and the last round is checked in full.
    task close_races();
      int flows[$];
      bit [31:0] values[SLICE_COUNT][COUNTERS];
      bit [31:0] flags;

      for (int s = 0; s < SLICE_COUNT; s++)
        for (int i = 12; i < 14; i++)
          flows.push_back(slice_flow(s, i));
      for (int round = 0; round < 8; round++) begin
        foreach (flows[i])
          open_random(flows[i], rng.below(64), 100);
        foreach (flows[i])
          send_next(flows[i], rng.range(1, 300));
        wait_quiet(4000, "close race, open");
        if (round == 7)
          break;

        // fin, then beats of the same flow right behind it
        foreach (flows[i]) begin
          int g;
          g = flows[i];
          finish_flow(g, rng.range(0, 100));
          repeat (2 + round) begin
            case (rng.below(4))
              0: push_segment(g, gen_next[g] - 32'(rng.range(1, 64)), rng.range(1, 40), 0, 0, ++data_version);
              1: push_segment(g, gen_next[g] + 32'(rng.range(0, 64)), rng.range(0, 40), 0, 0, ++data_version);
              2: push_segment(g, gen_next[g] - 32'd10, 100, 0, 0, ++data_version);
              default: push_segment(g, gen_next[g], 0, 0, 0, 0);
            endcase
          end
        end
        ready_mode = round % 2 == 0 ? 0 : 2;
        wait_all_closed(flows, 4000, "close race");
        ready_mode = 0;
        expect_write_ok(A_CONTROL, 32'h3, "close race snapshot");
        wait_status_clear(32'h2, 200, "close race snapshot", 1);
        read_snapshot(flags, values, "close race");
        model.clear_counters();
      end

      foreach (flows[i])
        finish_flow(flows[i], rng.range(0, 100));
      wait_all_closed(flows, 4000, "after the close races");
      check_counters(1, "after the close races");
    endtask

    // ------------------------------------------------------------------
    // 8. core reset alone

    // ------------------------------------------------------------------
    // 8. core reset alone

    function void reset_flows(ref int flows[$]);
      flows.delete();
      for (int s = 0; s < SLICE_COUNT; s++)
        for (int i = 0; i < 4; i++)
          flows.push_back(slice_flow(s, 6 + 3 * i));
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 100);
    endfunction

    function int beats_to_next_sop();
      int count;
      count = 0;
      while (count < ingress_queue.size() && !ingress_queue[count].user[S_TUSER_W-1])
        count++;
      return count;
    endfunction

    // Keeps the rest of the segment on s_axis and the segment after it.
    function void keep_cut_segment();
      int rest;
      rest = 0;
      while (rest < ingress_queue.size() && !ingress_queue[rest].user[S_TUSER_W-1])
        rest++;
      $display("core reset: %0d more beats of the cut segment", rest);
      if (rest < ingress_queue.size()) begin
        do
          rest++;
        while (rest < ingress_queue.size() && !ingress_queue[rest - 1].last);
      end
      while (ingress_queue.size() > rest)
        void'(ingress_queue.pop_back());
    endfunction

    // Drops the beat on offer and everything queued, for resets that must leave no traffic.
    function void withdraw_ingress();
      ingress_queue.delete();
      ingress_offering = 0;
      pause_left = 0;
      vif.s_axis_tvalid <= 0;
    endfunction

    task test_core_reset();
      int flows[$];
      bit [31:0] flags_before;
      bit [31:0] flags_after;
      bit [31:0] counts_before[SLICE_COUNT][COUNTERS];
      bit [31:0] counts_after[SLICE_COUNT][COUNTERS];
      bit [31:0] data;
      bit error;
      bit [31:0] value;
      longint discarded;

      test_policy_reset();

      // mid-traffic, in the middle of a segment, with a snapshot taken before
      reset_flows(flows);
      ready_mode = 2;
      ready_percent = 70;
      push_random_traffic(flows, 1200, 1460, 10, 0);
      wait_core(100);
      expect_write_ok(A_CONTROL, 32'h1, "core reset: snapshot before");
      wait_status_clear(32'h2, 200, "core reset: snapshot before", 1);
      read_snapshot(flags_before, counts_before, "core reset: snapshot before");
      // the segment on offer must outlast the reset's way in, so that its tail comes after the reset
      while (!(beats_accepted > 300 && ingress_offering && !vif.s_axis_tuser[S_TUSER_W-1] && !vif.s_axis_tlast &&
               beats_to_next_sop() > RESET_SETTLE + 4))
        @(posedge vif.core_clk);
      core_reset_assert();
      keep_cut_segment();
      discarded = model.beats_discarded;

      // an access in the first hclk cycle after the fall is still served
      ahb_read(A_COUNT, data, error);
      if (error || data != counts_before[0][0])
        fail($sformatf("core reset: COUNT read in the first cycle after the fall gave %h, error %0d", data, error));

      // core-domain registers refuse while the reset lasts
      wait_core_ready(0, 50, "core reset");
      ahb_read(A_COUNT + 12'h44, data, error);
      if (!error)
        fail("core reset: COUNT read during the reset got OKAY");
      ahb_read(A_FLAGS, data, error);
      if (!error)
        fail("core reset: FLAGS read during the reset got OKAY");
      ahb_write(A_CONTROL, 32'h1, error);
      if (!error)
        fail("core reset: CONTROL write during the reset got OKAY");
      expect_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "core reset: ID during the reset");
      expect_read(A_POLICY, 0, 32'hFFFF_FFFF, "core reset: POLICY0 during the reset");
      wait_core(20);
      core_reset_release();

      // an access in the first hclk cycle after the release
      ahb_read(A_COUNT, data, error);
      if (!error)
        fail("core reset: COUNT read in the first cycle after the reset got OKAY");
      wait_core_ready(1, 400, "core reset");

      // the snapshot from before the reset is still held
      read_snapshot(flags_after, counts_after, "core reset: snapshot kept");
      compare_counts(flags_after, counts_after, flags_before, counts_before, "core reset: snapshot kept");
      ready_mode = 0;
      wait_quiet(20000, "core reset, cut segment");
      if (model.beats_discarded == discarded)
        fail("core reset: no beat of the cut segment came after the reset");
      check_counters(1, "core reset");

      // a reset right after a policy write
      reset_flows(flows);
      push_random_traffic(flows, 300, 1000, 10, 0);
      wait_core(100);
      value = rng.next();
      policy_word_unsure(1);
      expect_write_ok(A_POLICY + 12'd4, value, "core reset: policy write");
      core_reset_assert();
      withdraw_ingress();
      wait_core(30);
      core_reset_release();
      wait_core_ready(1, 400, "core reset after a policy write");
      wait_status_clear(32'h4, 200, "core reset after a policy write");
      policy_word_settled(1, value);
      expect_read(A_POLICY + 12'd4, value, 32'hFFFF_FFFF, "core reset: POLICY1 kept");
      flows.delete();
      for (int i = 0; i < 32; i += 3)
        flows.push_back(32 + i);
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 0);
      foreach (flows[i])
        push_overlap_probe(flows[i]);
      push_closes(flows);
      wait_all_closed(flows, 20000, "core reset policy probe");

      // a reset in the address phase of a policy write
      value = rng.next();
      policy_word_unsure(0);
      ahb_ops.delete();
      ahb_add(1, A_POLICY, value);
      fork
        ahb_run();
        begin
          @(posedge vif.hclk);
          core_reset_assert();
        end
      join
      wait_core(30);
      core_reset_release();
      wait_core_ready(1, 400, "core reset during a policy write");
      wait_status_clear(32'h4, 200, "core reset during a policy write");
      policy_word_settled(0, value);
      expect_read(A_POLICY, value, 32'hFFFF_FFFF, "core reset: POLICY0 kept");
      flows.delete();
      for (int i = 1; i < 32; i += 3)
        flows.push_back(i);
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 0);
      foreach (flows[i])
        push_overlap_probe(flows[i]);
      push_closes(flows);
      wait_all_closed(flows, 20000, "core reset policy probe 2");
      check_counters(1, "core reset policy");

      // a reset during a snapshot with CLEAR; no traffic until the snapshot has finished
      reset_flows(flows);
      push_random_traffic(flows, 300, 1000, 10, 0);
      wait_core(200);
      expect_write_ok(A_CONTROL, 32'h3, "core reset: snapshot");
      core_reset_assert();
      withdraw_ingress();
      wait_core(30);
      core_reset_release();
      wait_core_ready(1, 400, "core reset during a snapshot");
      wait_status_clear(32'h6, 200, "core reset during a snapshot");
      reset_flows(flows);
      push_random_traffic(flows, 200, 1000, 10, 0);
      push_closes(flows);
      wait_all_closed(flows, 20000, "core reset after a snapshot");
      check_counters(0, "core reset after a snapshot");
      shortest_core_reset();
      test_reset_pulse();
    endtask

    // A reset of two cycles, the shortest allowed, while reads of every slice
    // are on their way to m_axis. Packets up to RESET_SETTLE cycles after the
    // fall still belong to the old flows, and none may follow.
    task shortest_core_reset();
      int flows[$];
      int waiting;
      ready_mode = 1;
      for (int s = 0; s < SLICE_COUNT; s++)
        for (int i = 0; i < 2; i++)
          flows.push_back(slice_flow(s, 2 + 4 * i));
      foreach (flows[i]) begin
        open_flow(flows[i], random_seq(rng.below(64)), 0);
        send_next(flows[i], 448);
      end
      wait_ingress_empty(4000, "shortest core reset");
      wait_core(40);
      ready_mode = 0;
      wait_core(rng.range(4, 12));

      core_reset_assert();
      wait_core(1);
      @(posedge vif.core_clk);
      vif.core_rst_n <= 1;
      wait_core(RESET_SETTLE);
      waiting = 0;
      foreach (flows[i])
        waiting += model.flows[flows[i]].pending.size();
      if (waiting == 0)
        fail("shortest core reset: every released byte had left before the reset");
      model.core_reset();
      foreach (gen_state[g])
        gen_state[g] = G_CLOSED;
      core_release_cycles = 2;
      wait_core_ready(1, 400, "shortest core reset");

      // the same flows again, from new sequence numbers
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 200);
      push_random_traffic(flows, 100, 600, 10, 0);
      push_closes(flows);
      wait_all_closed(flows, 20000, "after the shortest core reset");
      check_counters(1, "after the shortest core reset");
    endtask

    // ------------------------------------------------------------------
    // 9. AHB reset alone

    // Pulses hresetn; with_access starts ahb_ops in the first cycle after it.
    task ahb_reset_pulse(int cycles, bit with_access);
      @(negedge vif.hclk);
      hresetn_assert = 1;
      repeat (cycles)
        @(posedge vif.hclk);
      @(negedge vif.hclk);
      hresetn_release = 1;
      if (with_access) begin
        ahb_go = 1;
        do
          @(posedge vif.hclk);
        while (ahb_go || ahb_active);
      end else begin
        repeat (4)
          @(posedge vif.hclk);
      end
    endtask

    // The AHB copy returns to zero, and the core gets the zeros some time later.
    function void ahb_reset_policy();
      foreach (model.policy_table[g])
        if (model.policy_table[g])
          model.policy_unsure[g] = 1;
    endfunction

    task settle_policy_zero(string what);
      wait_status_clear(32'h4, 200, what);
      foreach (model.policy_table[g]) begin
        model.policy_table[g] = 0;
        model.policy_unsure[g] = 0;
      end
    endtask

    task test_ahb_reset();
      int flows[$];
      int kept[$];
      int fresh[$];
      int last_word;
      int probe_offsets[6] = '{0, 1, 2, 3, 5, 10};

      // flows open under both policies, traffic running
      set_policy(0, 32'hAAAA_AAAA);
      set_policy(1, 32'hFFFF_0000);
      expect_write_ok(A_CONTROL, 32'h2, "AHB reset: CLEAR bit");
      expect_read(A_CONTROL, 32'h2, 32'hFFFF_FFFF, "AHB reset: CLEAR bit");
      for (int i = 0; i < 8; i++)
        flows.push_back(i);
      for (int i = 48; i < 56; i++)
        flows.push_back(i);
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 100);
      ready_mode = 2;
      ready_percent = 70;
      push_random_traffic(flows, 900, 1460, 10, 0);
      wait_core(400);

      // a snapshot before the reset, which then reads as zeros
      expect_write_ok(A_CONTROL, 32'h1, "AHB reset: snapshot before");
      wait_status_clear(32'h2, 200, "AHB reset: snapshot before", 1);

      // transfers while hresetn is low: NONSEQ gets ERROR, IDLE and BUSY get OKAY
      ahb_reset_policy();
      @(negedge vif.hclk);
      hresetn_assert = 1;
      repeat (3)
        @(posedge vif.hclk);
      ahb_ops.delete();
      ahb_add(0, A_ID, 0, 3'd2, T_IDLE);
      ahb_add(0, A_ID, 0);
      ahb_add(1, A_POLICY, 32'h0000_3C3C);
      ahb_add(0, A_POLICY, 0, 3'd2, T_BUSY);
      ahb_add(0, A_FLAGS, 0);
      ahb_run();
      if (ahb_ops[0].error || ahb_ops[3].error)
        fail("AHB reset: IDLE or BUSY during the reset got ERROR");
      if (!ahb_ops[1].error || !ahb_ops[2].error || !ahb_ops[4].error)
        fail("AHB reset: a transfer during the reset got OKAY");
      @(negedge vif.hclk);
      hresetn_release = 1;
      repeat (4)
        @(posedge vif.hclk);
      expect_read(A_POLICY, 0, 32'hFFFF_FFFF, "AHB reset: POLICY0 after a write during the reset");
      expect_read(A_FLAGS, 0, 32'hFFFF_FFFF, "AHB reset: FLAGS until the next snapshot");
      for (int c = 0; c < COUNTERS; c++)
        expect_read(A_COUNT + 12'(4 * c), 0, 32'hFFFF_FFFF, "AHB reset: COUNT until the next snapshot");

      // reset mid-traffic: the first and second cycle after it get ERROR, the third is served
      last_word = POLICY_WORDS - 1;
      ahb_reset_policy();
      policy_word_unsure(last_word);
      ahb_ops.delete();
      ahb_add(0, A_ID, 0);
      ahb_add(1, A_POLICY + 12'(4 * last_word), 32'h1234_5678);
      ahb_add(0, A_POLICY + 12'(4 * last_word), 0);
      ahb_reset_pulse(6, 1);
      if (!ahb_ops[0].error)
        fail($sformatf("AHB reset: ID read in the first cycle after the reset got OKAY with %h", ahb_ops[0].rdata));
      if (ahb_ops[1].error || ahb_ops[2].error || ahb_ops[2].rdata != 32'h1234_5678)
        fail($sformatf("AHB reset: POLICY%0d written in the third cycle reads %h", last_word, ahb_ops[2].rdata));

      // an address phase in the second cycle only, behind an IDLE
      ahb_reset_policy();
      ahb_ops.delete();
      ahb_add(0, A_ID, 0, 3'd2, T_IDLE);
      ahb_add(1, A_POLICY, 32'h0000_5A5A);
      ahb_add(0, A_POLICY, 0);
      ahb_reset_pulse(4, 1);
      if (!ahb_ops[1].error)
        fail("AHB reset: POLICY0 write in the second cycle after the reset got OKAY");
      if (ahb_ops[2].error || ahb_ops[2].rdata != 0)
        fail($sformatf("AHB reset: POLICY0 reads %h after a refused write in the second cycle", ahb_ops[2].rdata));
      ahb_ops.delete();
      ahb_add(0, A_ID, 0, 3'd2, T_IDLE);
      ahb_add(0, A_STATUS, 0);
      ahb_reset_pulse(2, 1);
      if (!ahb_ops[1].error)
        fail("AHB reset: STATUS read in the second cycle after the reset got OKAY");

      // and the third cycle is served
      ahb_ops.delete();
      ahb_add(0, A_ID, 0, 3'd2, T_IDLE);
      ahb_add(0, A_ID, 0, 3'd2, T_IDLE);
      ahb_add(0, A_ID, 0);
      ahb_reset_pulse(3, 1);
      if (ahb_ops[2].error || ahb_ops[2].rdata != ID_VALUE)
        fail($sformatf("AHB reset: ID read in the third cycle after the reset gave %h, error %0d", ahb_ops[2].rdata, ahb_ops[2].error));

      expect_write_ok(A_POLICY + 12'(4 * last_word), 0, "AHB reset");
      for (int k = 0; k < POLICY_WORDS; k++)
        expect_read(A_POLICY + 12'(4 * k), 0, 32'hFFFF_FFFF, "AHB reset: POLICY back to zero");
      expect_read(A_CONTROL, 0, 32'hFFFF_FFFF, "AHB reset: CONTROL back to zero");
      settle_policy_zero("AHB reset");
      wait_quiet(20000, "AHB reset traffic");

      // open flows keep last copy wins, reopened ones take the reloaded zeros
      kept = '{1, 3, 5, 7, 48, 49, 50};
      foreach (kept[i])
        push_overlap_probe(kept[i]);
      push_closes(flows);
      wait_all_closed(flows, 20000, "AHB reset kept policy");
      fresh = '{1, 3, 48, 49};
      foreach (fresh[i])
        open_random(fresh[i], rng.below(64), 0);
      foreach (fresh[i])
        push_overlap_probe(fresh[i]);

      // last copy wins again through a new table load
      set_policy(1, 32'h0000_0F0F);
      flows = '{32, 33, 34, 35, 36, 40, 41};
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 0);
      foreach (flows[i])
        push_overlap_probe(flows[i]);
      push_closes(flows);
      push_closes(fresh);
      wait_all_closed(flows, 20000, "AHB reset new policy");
      wait_all_closed(fresh, 20000, "AHB reset new policy");
      check_counters(0, "AHB reset");

      // reset right after a policy write
      policy_word_unsure(last_word);
      expect_write_ok(A_POLICY + 12'(4 * last_word), 32'hFFFF_FFFF, "AHB reset: policy write");
      ahb_reset_policy();
      ahb_reset_pulse(3, 0);
      expect_read(A_POLICY + 12'(4 * last_word), 0, 32'hFFFF_FFFF, "AHB reset during a policy write");
      settle_policy_zero("AHB reset during a policy write");
      flows.delete();
      foreach (probe_offsets[i])
        flows.push_back(32 * last_word + probe_offsets[i]);
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 0);
      foreach (flows[i])
        push_overlap_probe(flows[i]);
      push_closes(flows);
      wait_all_closed(flows, 20000, "AHB reset policy probe");

      // reset during a snapshot, traffic going on
      flows = '{8, 9, 10, 11};
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 100);
      push_random_traffic(flows, 200, 800, 10, 0);
      wait_core(100);
      expect_write_ok(A_CONTROL, 32'h1, "AHB reset: snapshot");
      ahb_ops.delete();
      ahb_add(0, A_STATUS, 0);
      ahb_reset_pulse(3, 1);
      if (!ahb_ops[0].error)
        fail("AHB reset: STATUS read in the first cycle after the reset got OKAY");
      expect_read(A_STATUS, 0, 32'h2, "AHB reset: SNAPSHOT_BUSY cleared");
      push_closes(flows);
      wait_all_closed(flows, 20000, "AHB reset during a snapshot");
      check_counters(1, "AHB reset after a snapshot");
    endtask

    // ------------------------------------------------------------------
    // 10. register map

    task test_registers();
      bit [31:0] value;
      int g;
      bit [11:0] unmapped[$] = '{12'h040, 12'h0F0, 12'h0FC, 12'h124, 12'h13C, 12'h164,
                                 12'h1A4, 12'h1E4, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
      bit [11:0] unaligned[6] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h011, 12'h103};
      bit [31:0] writes[$];

      // the policy words end with the flows, so 0x018 and 0x01C are unmapped at 64 flows
      for (bit [11:0] address = 12'h018; address <= 12'h024; address += 12'h4)
        if (address >= A_POLICY + 12'(4 * POLICY_WORDS))
          unmapped.push_front(address);

      // reset values, and FLAGS and COUNT read 0 before the first snapshot
      expect_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_read(A_FLAGS, 0, 32'hFFFF_FFFF, "FLAGS before the first snapshot");
      for (int s = 0; s < SLICE_COUNT; s++)
        expect_read(A_COUNT + 12'(64 * s + 4 * s), 0, 32'hFFFF_FFFF, "COUNT before the first snapshot");
      expect_read(A_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reset");
      expect_read(A_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS ready and idle");
      for (int k = 0; k < POLICY_WORDS; k++)
        expect_read(A_POLICY + 12'(4 * k), 0, 32'hFFFF_FFFF, "POLICY reset");
      test_policy_map();

      // policy words hold what is written
      for (int k = 0; k < POLICY_WORDS; k++) begin
        for (int i = k; i < 32; i += 5) begin
          expect_write_ok(A_POLICY + 12'(4 * k), 32'h1 << i, "POLICY walking one");
          expect_read(A_POLICY + 12'(4 * k), 32'h1 << i, 32'hFFFF_FFFF, "POLICY walking one");
        end
        expect_write_ok(A_POLICY + 12'(4 * k), 32'hFFFF_FFFF, "POLICY ones");
        expect_read(A_POLICY + 12'(4 * k), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "POLICY ones");
        value = rng.next();
        expect_write_ok(A_POLICY + 12'(4 * k), value, "POLICY random");
        expect_read(A_POLICY + 12'(4 * k), value, 32'hFFFF_FFFF, "POLICY random");
      end

      // writes and reads back to back
      ahb_ops.delete();
      for (int k = 0; k < POLICY_WORDS; k++) begin
        ahb_add(1, A_POLICY + 12'(4 * k), 32'h1111_1111 * (k + 1));
        ahb_add(0, A_POLICY + 12'(4 * k), 0);
      end
      ahb_add(0, A_ID, 0);
      ahb_run();
      for (int k = 0; k < POLICY_WORDS; k++)
        if (ahb_ops[2 * k + 1].error || ahb_ops[2 * k + 1].rdata != 32'h1111_1111 * (k + 1))
          fail($sformatf("back to back: POLICY%0d read %h after its write", k, ahb_ops[2 * k + 1].rdata));
      if (ahb_ops[2 * POLICY_WORDS].rdata != ID_VALUE)
        fail("back to back: ID");

      // ERROR in the middle of a sequence, the next address kept through it
      ahb_ops.delete();
      ahb_add(1, A_POLICY, 32'hCAFE_0001);
      ahb_add(0, 12'h0F0, 0);
      ahb_add(0, A_POLICY, 0);
      ahb_add(1, A_POLICY, 32'hCAFE_0002, 3'd0);
      ahb_add(0, A_POLICY, 0);
      ahb_add(1, 12'h0F4, 32'hCAFE_0003);
      ahb_add(1, 12'h0F5, 32'hCAFE_0004);
      ahb_add(0, A_POLICY, 0);
      ahb_run();
      if (ahb_ops[0].error || !ahb_ops[1].error || ahb_ops[2].error || ahb_ops[2].rdata != 32'hCAFE_0001)
        fail("sequence with ERROR: wrong responses around the ERROR");
      if (!ahb_ops[3].error || ahb_ops[4].rdata != 32'hCAFE_0001)
        fail("sequence with ERROR: byte write not refused, or it changed POLICY0");
      if (!ahb_ops[5].error || !ahb_ops[6].error || ahb_ops[7].error || ahb_ops[7].rdata != 32'hCAFE_0001)
        fail("sequence with ERROR: two ERRORs in a row");

      // an incrementing burst, SEQ transfers served like NONSEQ, with a BUSY inside
      ahb_ops.delete();
      ahb_add(1, A_POLICY, 32'h7007_0001);
      ahb_add(1, A_POLICY + 12'd4, 32'h7007_0002, 3'd2, T_SEQ);
      ahb_add(0, A_POLICY, 0);
      ahb_add(0, A_POLICY + 12'd4, 0, 3'd2, T_BUSY);
      ahb_add(0, A_POLICY + 12'd4, 0, 3'd2, T_SEQ);
      ahb_run();
      if (ahb_ops[0].error || ahb_ops[1].error || ahb_ops[2].rdata != 32'h7007_0001 || ahb_ops[4].error || ahb_ops[4].rdata != 32'h7007_0002)
        fail($sformatf("burst: POLICY0 and POLICY1 read %h and %h", ahb_ops[2].rdata, ahb_ops[4].rdata));
      if (ahb_ops[3].error)
        fail("burst: BUSY got ERROR");
      ahb_ops.delete();
      for (int k = 0; k < POLICY_WORDS; k++)
        ahb_add(1, A_POLICY + 12'(4 * k), (k == 0) ? 32'hCAFE_0001 : 32'h1111_1111 * (k + 1), 3'd2, (k == 0) ? T_NONSEQ : T_SEQ);
      ahb_run();

      // IDLE, BUSY and deselected transfers do nothing
      ahb_ops.delete();
      ahb_add(1, A_POLICY, 32'h0BAD_0BAD, 3'd2, T_IDLE);
      ahb_add(1, A_POLICY, 32'h0BAD_0BAD, 3'd2, T_BUSY);
      ahb_add(1, A_POLICY, 32'h0BAD_0BAD, 3'd2, T_NONSEQ, 0);
      ahb_add(1, 12'h021, 32'h0BAD_0BAD, 3'd0, T_IDLE);
      ahb_add(0, A_POLICY, 0);
      ahb_run();
      for (int i = 0; i < 4; i++)
        if (ahb_ops[i].error)
          fail($sformatf("IDLE, BUSY or deselected transfer %0d got ERROR", i));
      if (ahb_ops[4].rdata != 32'hCAFE_0001)
        fail($sformatf("IDLE, BUSY or deselected write changed POLICY0 to %h", ahb_ops[4].rdata));

      // read-only registers ignore writes
      expect_write_ok(A_ID, 32'h0, "ID write");
      expect_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
      expect_write_ok(A_STATUS, 32'hFFFF_FFFF, "STATUS write");
      wait_status_clear(32'h4, 200, "policy transfers");
      expect_read(A_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after write");

      // sizes other than a word, unaligned and unmapped addresses
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        expect_error(0, A_ID, 3'(size), "size");
        expect_error(1, A_POLICY + 12'd4, 3'(size), "size");
      end
      expect_read(A_POLICY + 12'd4, 32'h2222_2222, 32'hFFFF_FFFF, "POLICY1 after refused writes");
      foreach (unaligned[i]) begin
        expect_error(0, unaligned[i], 3'd2, "unaligned");
        expect_error(1, unaligned[i], 3'd2, "unaligned");
      end
      foreach (unmapped[i]) begin
        expect_error(0, unmapped[i], 3'd2, "unmapped");
        expect_error(1, unmapped[i], 3'd2, "unmapped");
      end

      // wait states of another slave hold our address phase, and its write data is not ours
      ahb_ops.delete();
      ahb_add_other(1, 3, 32'h0BAD_0001);
      ahb_add(1, A_POLICY, 32'h5EED_0001);
      ahb_add_other(1, 2, 32'h0BAD_0002);
      ahb_add(0, A_POLICY, 0);
      ahb_add_other(0, 1, 0);
      ahb_add(0, 12'h0F0, 0);
      ahb_add_other(1, 2, 32'h0BAD_0003);
      ahb_add(1, A_POLICY, 32'h0BAD_0004, 3'd0);
      ahb_add_other(0, 4, 0);
      ahb_add(0, A_POLICY, 0);
      ahb_add(1, A_POLICY + 12'd4, 32'h5EED_0002);
      ahb_add_other(1, 2, 32'h0BAD_0005);
      ahb_add(0, A_POLICY + 12'd4, 0);
      ahb_run();
      if (ahb_ops[1].error || ahb_ops[3].error || ahb_ops[3].rdata != 32'h5EED_0001)
        fail($sformatf("other slave's wait states: POLICY0 reads %h after its write", ahb_ops[3].rdata));
      if (!ahb_ops[5].error || !ahb_ops[7].error)
        fail("other slave's wait states: unmapped read or byte write not refused");
      if (ahb_ops[9].error || ahb_ops[9].rdata != 32'h5EED_0001)
        fail($sformatf("other slave's wait states: POLICY0 reads %h after a refused write", ahb_ops[9].rdata));
      if (ahb_ops[10].error || ahb_ops[12].error || ahb_ops[12].rdata != 32'h5EED_0002)
        fail($sformatf("other slave's wait states: POLICY1 reads %h after its write", ahb_ops[12].rdata));

      for (int k = 0; k < POLICY_WORDS; k++)
        expect_write_ok(A_POLICY + 12'(4 * k), 0, "POLICY clear");
      wait_status_clear(32'h4, 200, "POLICY clear");

      // CONTROL: CLEAR reads back, SNAPSHOT reads 0
      expect_write_ok(A_CONTROL, 32'hFFFF_FFFE, "CONTROL write");
      expect_read(A_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL CLEAR reads back");
      expect_write_ok(A_CONTROL, 32'h0, "CONTROL write");
      expect_read(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL cleared");

      // every counter and flag of every slice
      for (int s = 0; s < 4; s++) begin
        bit [31:0] head;
        bit [31:0] window_end;
        g = slice_flow(s, FLOWS - 2);
        open_flow(g, random_seq(rng.below(64)), 0);
        head = gen_next[g];
        window_end = {head[31:6], 6'd0} + 512;
        push_segment(g, head + 10, int'(window_end - head) - 10 + 20 * (s + 1), 0, 0, 0);
        push_segment(g, head, 10, 0, 0, 0);
        push_segment(g, head, 30 + s, 0, 0, ++data_version);
        gen_next[g] = window_end;
        push_segment(g, random_seq(0), 64 * s, 1, 0, 0);
        push_segment(slice_flow(s, FLOWS - 1), random_seq(0), 70 * s, 0, 0, 0);
        finish_flow(g, 0);
      end
      wait_quiet(8000, "register events");
      expect_read(A_COUNT, 0, 32'h0, "COUNT single read");
      expect_read(A_COUNT + 12'h0E0, 0, 32'h0, "COUNT single read");
      check_counters(0, "registers");
      expect_read(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a snapshot");
      expect_write_ok(A_FLAGS, 32'h0, "FLAGS write");
      expect_write_ok(A_COUNT, 32'h0, "COUNT write");
      expect_write_ok(A_COUNT + 12'h0E0, 32'h0, "COUNT write");

      // COUNT and STATUS right behind a SNAPSHOT or POLICY write see the busy state
      ahb_ops.delete();
      ahb_add(1, A_CONTROL, 32'h1);
      ahb_add(0, A_COUNT, 0);
      ahb_add(0, A_STATUS, 0);
      ahb_add(1, A_POLICY, 32'h0);
      ahb_add(0, A_STATUS, 0);
      ahb_run();
      if (ahb_ops[2].error || !ahb_ops[2].rdata[1])
        fail($sformatf("STATUS right behind a SNAPSHOT write reads %h", ahb_ops[2].rdata));
      else if (ahb_ops[1].error || ahb_ops[1].rdata != 0)
        fail($sformatf("COUNT while SNAPSHOT_BUSY reads %h", ahb_ops[1].rdata));
      if (ahb_ops[4].error || !ahb_ops[4].rdata[2])
        fail($sformatf("STATUS right behind a POLICY write reads %h", ahb_ops[4].rdata));
      wait_status_clear(32'h6, 200, "snapshot and policy behind each other");
      check_counters(0, "registers, second snapshot");

      // a second SNAPSHOT, with CLEAR, while the first is under way
      begin
        bit [31:0] values[SLICE_COUNT][COUNTERS];
        bit [31:0] flags;
        ahb_ops.delete();
        ahb_add(1, A_CONTROL, 32'h1);
        ahb_add(1, A_CONTROL, 32'h3);
        ahb_run();
        if (ahb_ops[0].error || ahb_ops[1].error)
          fail("two snapshot writes: ERROR");
        wait_status_clear(32'h2, 200, "two snapshot writes", 1);
        read_snapshot(flags, values, "two snapshot writes");
        compare_counts(flags, values, model.flags_word(), model.count, "two snapshot writes");
        model.clear_counters();
      end
      expect_read(A_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a clearing snapshot");
      check_counters(0, "registers, after clear");
      expect_read(A_FLAGS, 0, 32'hFFFF_FFFF, "FLAGS after clear");

      // SNAPSHOT with CLEAR, then one without: the second copy holds the cleared counters
      registers_events(2);
      writes = '{32'h3, 32'h1};
      snapshot_pair(writes, 1, "CLEAR then SNAPSHOT");
      check_counters(0, "after CLEAR then SNAPSHOT");

      // a later write without CLEAR keeps the CLEAR of the snapshot that waits
      registers_events(3);
      writes = '{32'h1, 32'h3, 32'h1};
      snapshot_pair(writes, 0, "SNAPSHOT, CLEAR, SNAPSHOT");
      check_counters(0, "after SNAPSHOT, CLEAR, SNAPSHOT");

      // a counter past 65535 in every slice: 48 segments of 1460 duplicate bytes each
      for (int s = 0; s < SLICE_COUNT; s++) begin
        int g;
        bit [31:0] head;
        g = slice_flow(s, FLOWS - 3);
        open_flow(g, random_seq(rng.below(64)), 0);
        head = gen_next[g];
        repeat (48)
          push_segment(g, head - 32'h4000_0000, 1460, 0, 0, 0);
        finish_flow(g, 0);
      end
      wait_quiet(20000, "duplicate bytes past 65535");
      check_counters(0, "duplicate bytes past 65535");

      // A pulse counter past 65535: bare SYNs for an open flow of slice 2, one
      // a cycle, sent in batches to keep the queue short.
      begin
        int g;
        bit [31:0] seq;
        g = slice_flow(2, FLOWS - 4);
        open_flow(g, random_seq(rng.below(64)), 0);
        seq = gen_next[g];
        for (int batch = 0; batch < 65; batch++) begin
          repeat (1024) begin
            beat_t beat;
            beat.data = '0;
            beat.keep = '0;
            beat.last = 1;
            beat.user = {3'b101, seq, GFLOW_W'(g)};
            beat.pause = 0;
            ingress_queue.push_back(beat);
          end
          wait_ingress_empty(4000, "rejected syn past 65535");
        end
        finish_flow(g, 0);
        wait_quiet(8000, "rejected syn past 65535");
        check_counters(0, "rejected syn past 65535");
      end
    endtask

    // a few counted events in one slice: opens, drops beyond the window and a rejected syn
    task registers_events(int slice);
      int g;
      bit [31:0] head;
      g = slice_flow(slice, FLOWS - 3);
      open_flow(g, random_seq(rng.below(64)), 0);
      head = gen_next[g];
      push_segment(g, head + 200, 400, 0, 0, 0);
      push_segment(g, random_seq(5), 10, 1, 0, 0);
      push_segment(g, head, 200, 0, 0, 0);
      gen_next[g] = {head[31:6], 6'd0} + 512;
      finish_flow(g, 0);
      wait_quiet(8000, "register events");
    endtask

    // SNAPSHOT writes back to back; the held copy is the counts before the writes, or zero when the first cleared
    task snapshot_pair(bit [31:0] writes[$], bit first_clears, string what);
      bit [31:0] values[SLICE_COUNT][COUNTERS];
      bit [31:0] flags;
      bit [31:0] zero[SLICE_COUNT][COUNTERS];
      ahb_ops.delete();
      foreach (writes[i])
        ahb_add(1, A_CONTROL, writes[i]);
      ahb_run();
      foreach (ahb_ops[i])
        if (ahb_ops[i].error)
          fail($sformatf("%s: CONTROL write got ERROR", what));
      wait_status_clear(32'h2, 200, what, 1);
      read_snapshot(flags, values, what);
      foreach (zero[s, c])
        zero[s][c] = 0;
      if (first_clears)
        compare_counts(flags, values, 0, zero, what);
      else
        compare_counts(flags, values, model.flags_word(), model.count, what);
      model.clear_counters();
    endtask

    task test_line_rate();
      int flows[$];
      int lanes[4] = '{52, 0, 17, 63};
      int reordered;
      int streaming;
      int held;
      bit [31:0] head;
      ready_mode = 0;

      // Reads of a flow that meet its own duplicates: each released row is
      // followed at once by two copies of bytes already released, so that
      // the row's read comes while a copy is being applied. This runs in
      // slice 0 and then in slice 3, and slice 1 below must still have every
      // grant it needs.
      flows.push_back(slice_flow(0, 5));
      flows.push_back(slice_flow(3, 5));
      foreach (flows[i]) begin
        int g;
        g = flows[i];
        open_flow(g, random_seq(rng.below(64)), 0);
        for (int row = 0; row < 8; row++) begin
          send_next(g, 64);
          push_segment(g, gen_next[g] - 32'd100, 64, 0, 0, ++data_version);
          push_segment(g, gen_next[g] - 32'd70, 64, 0, 0, ++data_version);
        end
        push_pause(30);
      end
      push_closes(flows);
      wait_all_closed(flows, 4000, "reads beside duplicates");
      flows.delete();

      // four flows of slice 1 in turn, eight beats and one beat at a time
      for (int i = 0; i < 4; i++)
        flows.push_back(slice_flow(1, 2 + 3 * i));
      foreach (flows[i])
        open_flow(flows[i], random_seq(lanes[i]), 64);
      for (int round = 0; round < 8; round++)
        foreach (flows[i])
          send_next(flows[i], 500 + 8 * round);
      for (int round = 0; round < 32; round++)
        foreach (flows[i])
          send_next(flows[i], 64);
      for (int round = 0; round < 16; round++)
        send_next(flows[round % 2], 128);
      push_closes(flows);
      held = cycles_tready_low;
      wait_all_closed(flows, 20000, "slice flows in turn");
      check_no_beyond("slice flows in turn");
      if (cycles_tready_low != held)
        fail($sformatf("slice flows in turn: in-order beats held for %0d cycles with m_axis_tready high", cycles_tready_low - held));
      held = cycles_tready_low;

      // a reordered flow drains while another slice streams
      reordered = slice_flow(2, 6);
      streaming = slice_flow(3, 6);
      open_flow(reordered, random_seq(52), 0);
      open_flow(streaming, random_seq(52), 64);
      for (int round = 0; round < 6; round++) begin
        head = gen_next[reordered];
        push_segment(reordered, head + 64, 384, 0, 0, 0);
        repeat (20)
          send_next(streaming, 64);
        push_segment(reordered, head, 64, 0, 0, 0);
        gen_next[reordered] = head + 448;
        repeat (40)
          send_next(streaming, 64);
      end
      flows = '{reordered, streaming};
      push_closes(flows);
      wait_all_closed(flows, 20000, "drain beside line rate");
      check_no_beyond("drain beside line rate");
      $display("drain beside line rate: beats held for %0d cycles", cycles_tready_low - held);
      check_counters(1, "line rate");
    endtask

    // ------------------------------------------------------------------
    // 12. directed cases from a file

    function void split_words(string line, ref string words[$]);
      string word;
      words.delete();
      word = "";
      for (int i = 0; i < line.len(); i++) begin
        // space, tab, line feed, carriage return
        if (line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, line.substr(i, i)};
        end
      end
      if (word.len() > 0)
        words.push_back(word);
    endfunction

    function longint decimal(string word);
      longint value;
      value = 0;
      for (int i = 0; i < word.len(); i++) begin
        if (word[i] < "0" || word[i] > "9") begin
          fail($sformatf("cases: %s is not a decimal number", word));
          return 0;
        end
        value = value * 10 + longint'(word[i] - "0");
      end
      return value;
    endfunction

    // Replays the case files named in the list, one a line, or the single file given by +cases.
    task test_cases();
      string list_path;
      string path;
      string line;
      string words[$];
      string files[$];
      int fd;

      if ($value$plusargs("cases=%s", path)) begin
        files.push_back(path);
      end else begin
        if (!$value$plusargs("case_list=%s", list_path))
          list_path = "tests/cases/index.txt";
        fd = $fopen(list_path, "r");
        if (fd == 0) begin
          fail($sformatf("cases: cannot open %s", list_path));
          return;
        end
        while ($fgets(line, fd) != 0) begin
          split_words(line, words);
          if (words.size() > 0 && words[0].substr(0, 0) != "#")
            files.push_back({"tests/cases/", words[0]});
        end
        $fclose(fd);
      end
      if (files.size() == 0)
        fail("cases: no case file");
      // a core reset between files, so that every file starts with closed flows and cleared counters
      foreach (files[i]) begin
        if (i > 0) begin
          ready_mode = 0;
          wait_quiet(20000, files[i - 1]);
          core_reset_assert();
          wait_core(12);
          core_reset_release();
          wait_core_ready(1, 400, {"core reset before ", files[i]});
        end
        ready_mode = 0;
        replay_case_file(files[i]);
      end
    endtask

    task replay_case_file(string path);
      string line;
      string command;
      string where;
      string words[$];
      longint a[6];
      int fd;
      int line_number;
      int held_mark;
      int checks;

      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cases: cannot open %s", path));
        return;
      end
      ready_mode = 0;
      line_number = 0;
      checks = 0;
      held_mark = cycles_tready_low;
      while ($fgets(line, fd) != 0) begin
        line_number++;
        split_words(line, words);
        if (words.size() == 0 || words[0].substr(0, 0) == "#")
          continue;
        command = words[0];
        foreach (a[i])
          a[i] = (i + 1 < words.size()) ? decimal(words[i + 1]) : 0;
        where = $sformatf("%s line %0d", path, line_number);
        case (command)
          "segment": begin
            int first;
            first = ingress_queue.size();
            push_segment(int'(a[0]), 32'(a[1]), int'(a[2]), a[3] != 0, a[4] != 0, int'(a[5]));
            if (words.size() > 7)
              space_beats(first, int'(decimal(words[7])));
          end
          "pause": push_pause(int'(a[0]));
          "wait": wait_core(int'(a[0]));
          "ready": ready_mode = int'(a[0]);
          "policy": set_policy(int'(a[0]), 32'(a[1]));
          "quiet": wait_quiet(20000, where);
          "held": begin
            if (cycles_tready_low == held_mark)
              fail($sformatf("%s: s_axis_tready never fell", where));
            held_mark = cycles_tready_low;
          end
          "expect": begin
            if (a[0] < 0 || a[0] >= SLICE_COUNT || a[1] < 0 || a[1] >= COUNTERS)
              fail($sformatf("%s: no counter %0d of slice %0d", where, a[1], a[0]));
            else if (model.count[a[0]][a[1]] != 32'(a[2]))
              fail($sformatf("%s: reference model counts %0d %s in slice %0d, the case expects %0d",
                             where, model.count[a[0]][a[1]], counter_name(int'(a[1])), a[0], a[2]));
          end
          "delivered": begin
            longint bytes;
            int incarnation;
            incarnation = model.flows[int'(a[0]) % ALL_FLOWS].incarnation;
            bytes = model.delivered_by_incarnation.exists(incarnation) ? model.delivered_by_incarnation[incarnation] : 0;
            if (bytes != a[1])
              fail($sformatf("%s: flow %0d delivered %0d bytes since its open, the case expects %0d", where, a[0], bytes, a[1]));
          end
          "check": begin
            check_counters(1, where);
            checks++;
          end
          default: fail($sformatf("%s: unknown command %s", where, command));
        endcase
      end
      $fclose(fd);
      if (checks == 0)
        fail($sformatf("cases: %s has no check", path));
      $display("cases: %0d lines, %0d checks", line_number, checks);
    endtask

    // ------------------------------------------------------------------
    // 13. POLICY writes while the core is in reset

    // Eight flows of every policy word, the flows of the last word first when
    // reversed, so that their syns come right after the rise.
    function void policy_probe_flows(ref int flows[$], input bit reversed);
      flows.delete();
      for (int k = 0; k < POLICY_WORDS; k++)
        for (int i = 0; i < 8; i++)
          if (reversed)
            flows.push_front(32 * k + i);
          else
            flows.push_back(32 * k + i);
    endfunction

    // Every syn back to back, then for each flow two copies of five bytes
    // ahead of a one-byte hole, the hole and a bare FIN. Under last copy wins
    // the flow delivers the second copy.
    function void push_policy_probes(int flows[$]);
      bit [31:0] start[ALL_FLOWS];
      foreach (flows[i]) begin
        start[flows[i]] = random_seq(rng.below(58));
        push_segment(flows[i], start[flows[i]], 0, 1, 0, 0);
      end
      foreach (flows[i]) begin
        int g;
        g = flows[i];
        push_segment(g, start[g] + 32'd1, 5, 0, 0, ++data_version);
        push_segment(g, start[g] + 32'd1, 5, 0, 0, ++data_version);
        push_segment(g, start[g], 1, 0, 0, 0);
        push_segment(g, start[g] + 32'd6, 0, 0, 1, 0);
      end
    endfunction

    // The model takes every flow's policy from the AHB copy, so a syn taken
    // before the core holds the writes delivers the first copy.
    function void policy_all_ones();
      foreach (model.policy_table[g]) begin
        model.policy_table[g] = 1;
        model.policy_unsure[g] = 0;
      end
    endfunction

    task test_policy_reset();
      int flows[$];

      // power-up: hresetn rises first, POLICY is written while core_rst_n is still low
      idle_ports();
      core_reset_active = 1;
      core_reset_cycles = 0;
      repeat (24)
        @(posedge vif.core_clk);
      hresetn_release = 1;
      repeat (4)
        @(posedge vif.hclk);
      for (int k = 0; k < POLICY_WORDS; k++)
        expect_write_ok(A_POLICY + 12'(4 * k), 32'hFFFF_FFFF, "power-up: POLICY write in core reset");
      for (int k = 0; k < POLICY_WORDS; k++)
        expect_read(A_POLICY + 12'(4 * k), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "power-up: POLICY in core reset");
      policy_all_ones();
      policy_probe_flows(flows, 0);
      push_policy_probes(flows);
      core_reset_release();
      core_live = 1;
      wait_core_ready(1, 400, "power-up with POLICY written in core reset");
      wait_all_closed(flows, 4000, "power-up policy probes");
      check_counters(1, "power-up with POLICY written in core reset");

      // back to first copy wins in service
      for (int k = 0; k < POLICY_WORDS; k++)
        set_policy(k, 0);

      // core reset in service: POLICY written once CORE_READY reads 0, syns offered from the rise
      core_reset_assert();
      wait_core_ready(0, 50, "POLICY write in core reset");
      for (int k = 0; k < POLICY_WORDS; k++)
        expect_write_ok(A_POLICY + 12'(4 * k), 32'hFFFF_FFFF, "POLICY write in core reset");
      policy_all_ones();
      policy_probe_flows(flows, 1);
      push_policy_probes(flows);
      core_reset_release();
      wait_core_ready(1, 400, "POLICY written in core reset");
      wait_all_closed(flows, 4000, "policy probes after core reset");
      check_counters(1, "POLICY written in core reset");
      for (int k = 0; k < POLICY_WORDS; k++)
        set_policy(k, 0);
    endtask

    // ------------------------------------------------------------------
    // 14. core reset seen at one core_clk rise

    // A late synchronizer sample can shorten the shortest allowed pulse to one
    // rise, so we drive exactly that, with a bare SYN offered every cycle.
    // Beats taken before s_axis_tready falls are lost with the reset; every
    // syn taken after it must meet the reloaded table (last copy wins).
    task test_reset_pulse();
      int flows[$];
      int opened[$];
      bit [31:0] start[ALL_FLOWS];
      longint accepted;

      for (int k = 0; k < POLICY_WORDS; k++)
        set_policy(k, 32'hFFFF_FFFF);
      for (int s = 0; s < SLICE_COUNT; s++)
        for (int i = 0; i < 6; i++)
          flows.push_back(slice_flow(s, 2 + 2 * i));
      foreach (flows[i])
        start[flows[i]] = random_seq(rng.below(58));
      repeat (5)
        foreach (flows[i])
          push_segment(flows[i], start[flows[i]], 0, 1, 0, 0);

      accepted = beats_accepted;
      while (beats_accepted < accepted + 16)
        @(posedge vif.core_clk);
      vif.core_rst_n <= 0;
      reset_at_ready_fall = 1;
      ready_trace = "";
      ready_trace_left = 40;
      @(posedge vif.core_clk);
      vif.core_rst_n <= 1;
      foreach (gen_state[g])
        gen_state[g] = G_CLOSED;

      wait_core(40);
      $display("reset pulse: s_axis_tready by cycle from the pulse %s", ready_trace);
      if (reset_at_ready_fall) begin
        fail("reset pulse: s_axis_tready never fell after a core reset seen at one rise");
        reset_at_ready_fall = 0;
      end
      wait_core_ready(1, 400, "reset pulse");
      wait_quiet(4000, "reset pulse");

      // The syns taken before s_axis_tready fell must have left no count behind.
      check_counters(1, "reset pulse, syns across the pulse");

      // the flows that the syns after the reset opened, each with an overlap probe
      foreach (model.flows[g])
        if (model.flows[g].open) begin
          gen_state[g] = G_OPEN;
          gen_next[g] = model.flows[g].head;
          copy_end[g] = gen_next[g];
          opened.push_back(g);
        end
      if (opened.size() == 0)
        fail("reset pulse: no syn opened a flow after the reset");
      foreach (opened[i])
        push_overlap_probe(opened[i]);
      push_closes(opened);
      wait_all_closed(opened, 4000, "reset pulse probes");
      check_counters(1, "reset pulse, policy probes");
    endtask

    // ------------------------------------------------------------------
    // 15. POLICY registers and the table at any FLOWS

    task test_policy_map();
      bit [31:0] value[POLICY_WORDS];
      bit [11:0] past;
      int flows[$];
      int picks[8] = '{0, 3, 6, 13, 17, 24, 29, 31};
      bit [7:0] codes[8] = '{8'h55, 8'hAA, 8'h33, 8'hCC, 8'h0F, 8'hF0, 8'h69, 8'h96};

      // back to back, then read back: no word may alias onto another
      ahb_ops.delete();
      for (int k = 0; k < POLICY_WORDS; k++)
        ahb_add(1, A_POLICY + 12'(4 * k), 32'h1111_1111 * (k + 1));
      for (int k = 0; k < POLICY_WORDS; k++)
        ahb_add(0, A_POLICY + 12'(4 * k), 0);
      ahb_run();
      for (int k = 0; k < POLICY_WORDS; k++) begin
        if (ahb_ops[k].error)
          fail($sformatf("policy map: write of POLICY%0d at %h got ERROR", k, A_POLICY + 12'(4 * k)));
        if (ahb_ops[POLICY_WORDS + k].error || ahb_ops[POLICY_WORDS + k].rdata != 32'h1111_1111 * (k + 1))
          fail($sformatf("policy map: POLICY%0d at %h reads %h, error %0d, expected %h", k, A_POLICY + 12'(4 * k),
                         ahb_ops[POLICY_WORDS + k].rdata, ahb_ops[POLICY_WORDS + k].error, 32'h1111_1111 * (k + 1)));
      end
      wait_status_clear(32'h4, 200, "policy map");

      // the address past the last word is unmapped, and refusing it changes no word
      past = A_POLICY + 12'(4 * POLICY_WORDS);
      expect_error(1, past, 3'd2, "policy map, past the last POLICY word");
      expect_error(0, past, 3'd2, "policy map, past the last POLICY word");
      for (int k = 0; k < POLICY_WORDS; k++)
        expect_read(A_POLICY + 12'(4 * k), 32'h1111_1111 * (k + 1), 32'hFFFF_FFFF, "policy map after the refused write");

      // a pattern of its own in every word, and a code of its own on the probed flows
      for (int k = 0; k < POLICY_WORDS; k++) begin
        value[k] = rng.next();
        foreach (picks[j])
          value[k][picks[j]] = codes[k % 8][j];
        set_policy(k, value[k]);
      end
      for (int k = 0; k < POLICY_WORDS; k++)
        expect_read(A_POLICY + 12'(4 * k), value[k], 32'hFFFF_FFFF, "policy map, own pattern");

      for (int k = 0; k < POLICY_WORDS; k++)
        foreach (picks[j])
          flows.push_back(32 * k + picks[j]);
      foreach (flows[i])
        open_random(flows[i], rng.below(64), 0);
      foreach (flows[i])
        push_overlap_probe(flows[i]);
      push_closes(flows);
      wait_all_closed(flows, 8000, "policy map probes");
      check_counters(1, "policy map");
    endtask
  endclass

endpackage
