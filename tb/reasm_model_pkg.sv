// Reference model of the reassembly engine, applied beat by beat in arrival order
package reasm_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import reasm_pkg::*;

  // sizes from the design package
  localparam int ALL_FLOWS = SLICES * FLOWS;
  localparam int SLICE_COUNT = SLICES;
  localparam int POLICY_WORDS = (ALL_FLOWS + 31) / 32;
  localparam int COUNTERS = 9;
  localparam int RING_BYTES = 512;

  // TUSER fields, flow index at the bottom
  localparam int U_SEQ = GFLOW_W;
  localparam int S_SYN = GFLOW_W + 32;
  localparam int S_FIN = GFLOW_W + 33;
  localparam int S_SOP = GFLOW_W + 34;
  localparam int M_FIN = GFLOW_W + 32;

  localparam int C_ACCEPTED = 0;
  localparam int C_DUPLICATE = 1;
  localparam int C_BEYOND = 2;
  localparam int C_OVERWRITTEN = 3;
  localparam int C_NOTICE = 4;
  localparam int C_OPENED = 5;
  localparam int C_CLOSED = 6;
  localparam int C_REJECTED_SYN = 7;
  localparam int C_REJECTED_CLOSED = 8;

  function automatic string counter_name(int c);
    case (c)
      C_ACCEPTED: return "accepted";
      C_DUPLICATE: return "duplicate";
      C_BEYOND: return "beyond";
      C_OVERWRITTEN: return "overwritten";
      C_NOTICE: return "notices";
      C_OPENED: return "opened";
      C_CLOSED: return "closed";
      C_REJECTED_SYN: return "rejected_syn";
      default: return "rejected_closed";
    endcase
  endfunction

  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      if (n <= 0)
        return 0;
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // payload byte of flow g at sequence number b; each version is another copy
  function automatic byte unsigned payload_byte(int g, bit [31:0] b, int version);
    bit [31:0] x;
    x = (b * 32'h9E37_79B1) ^ (g * 32'h85EB_CA6B) ^ (version * 32'hC2B2_AE35);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic int keep_count(bit [63:0] keep);
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      n += keep[i];
    return n;
  endfunction

  function automatic bit [63:0] keep_mask(int n);
    if (n >= 64)
      return '1;
    return (64'd1 << n) - 64'd1;
  endfunction

  class flow_state;
    bit open;
    bit [31:0] head;
    bit policy;
    bit fin_known;
    bit [31:0] fin;
    bit fin_strict;
    bit valid[RING_BYTES];
    byte unsigned data[RING_BYTES];

    // released bytes not yet seen on the output, from tail
    byte unsigned pending[$];
    bit [31:0] tail;

    // bookkeeping for the throughput figure
    int incarnation;
    bit [31:0] open_seq;

    function void close_all();
      close_kept();
      fin_known = 0;
      fin_strict = 0;
    endfunction

    // Closed by its fin packet. The head and the fin offset stay, because the
    // later beats of a segment that the open flow took are still classified
    // against them.
    function void close_kept();
      open = 0;
      pending.delete();
      foreach (valid[i])
        valid[i] = 0;
    endfunction
  endclass

  typedef struct {
    int g;
    int incarnation;
    longint end_offset;
  } clean_beat_t;

  class reasm_model;
    flow_state flows[ALL_FLOWS];
    bit [31:0] count[SLICE_COUNT][COUNTERS];
    bit flag_beyond[SLICE_COUNT];
    bit flag_rejected_syn[SLICE_COUNT];
    bit flag_rejected_closed[SLICE_COUNT];

    // core copy of the policy table as the bench knows it
    bit policy_table[ALL_FLOWS];
    bit policy_unsure[ALL_FLOWS];

    // ingress framing
    bit segment_active;
    bit discarding;
    bit segment_rejected;
    bit [31:0] segment_seq;
    int segment_flow;
    bit segment_syn;
    bit segment_fin;
    int segment_beat;

    int errors;
    int error_limit = 40;
    int incarnations;

    // ingress and delivery statistics
    longint beats_in;
    longint beats_discarded;
    longint beats_out;
    longint bytes_out;
    realtime first_beat_time;
    realtime last_beat_time;
    clean_beat_t clean_beats[$];
    longint delivered_by_incarnation[int];

    function new();
      foreach (flows[g])
        flows[g] = new();
      foreach (policy_table[g]) begin
        policy_table[g] = 0;
        policy_unsure[g] = 0;
      end
      errors = 0;
      incarnations = 0;
      core_reset();
      beats_in = 0;
      beats_discarded = 0;
      beats_out = 0;
      bytes_out = 0;
      first_beat_time = -1;
      last_beat_time = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("[%0.3f ns] BENCH ERROR %s", $realtime, text);
      else if (errors == error_limit + 1)
        $display("[%0.3f ns] BENCH ERROR further errors not printed", $realtime);
    endfunction

    function void clear_counters();
      foreach (count[s, c])
        count[s][c] = 0;
      foreach (flag_beyond[s]) begin
        flag_beyond[s] = 0;
        flag_rejected_syn[s] = 0;
        flag_rejected_closed[s] = 0;
      end
    endfunction

    // A core reset closes every flow, drops all released data and clears the counters.
    function void core_reset();
      foreach (flows[g])
        flows[g].close_all();
      clear_counters();
      segment_active = 0;
      discarding = 1;
      segment_rejected = 0;
    endfunction

    function bit [31:0] flags_word();
      bit [31:0] word;
      word = 0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        word[s] = flag_beyond[s];
        word[4 + s] = flag_rejected_syn[s];
        word[8 + s] = flag_rejected_closed[s];
      end
      return word;
    endfunction

    // A fin offset below the head closes the flow at its next read, and released bytes past that read are lost.
    function bit below_head(flow_state f);
      bit [31:0] distance;
      distance = f.head - f.fin;
      return f.fin_known && distance != 0 && !distance[31];
    endfunction

    function bit closing(int g);
      flow_state f;
      f = flows[g];
      return f.open && f.fin_known && (f.head == f.fin || below_head(f));
    endfunction

    // one accepted s_axis beat, in arrival order
    function void accept(bit [511:0] tdata, bit [63:0] tkeep, bit tlast, bit [S_TUSER_W-1:0] tuser, realtime now);
      bit sop;
      bit [31:0] in_seq;
      int g;
      int s;
      int n;
      int end_lane;
      bit in_syn;
      bit in_fin;
      flow_state f;
      bit [31:0] head_before;
      int window_span;
      int accepted;
      int duplicate;
      int beyond;
      int overwritten;

      beats_in++;
      if (first_beat_time < 0)
        first_beat_time = now;
      last_beat_time = now;

      sop = tuser[S_SOP];
      if (sop) begin
        segment_active = 1;
        discarding = 0;
        segment_rejected = 0;
        segment_seq = tuser[U_SEQ +: 32];
        segment_flow = int'(tuser[GFLOW_W-1:0]);
        segment_syn = tuser[S_SYN];
        segment_fin = tuser[S_FIN];
        segment_beat = 0;
      end else if (discarding || !segment_active) begin
        discarding = 1;
        beats_discarded++;
        return;
      end else begin
        segment_beat++;
      end
      if (tlast)
        segment_active = 0;

      g = segment_flow;
      s = g % SLICE_COUNT;
      f = flows[g];
      in_seq = segment_seq + 32'(64 * segment_beat);
      in_syn = segment_syn && sop;
      in_fin = segment_fin && tlast;
      n = keep_count(tkeep);
      end_lane = 0;
      for (int lane = 0; lane < 64; lane++)
        if (tkeep[lane])
          end_lane = lane + 1;

      // open or reject
      if (segment_rejected)
        return;
      // A beat that races with the close is taken as for the open flow, so its bytes are duplicates
      // or beyond the fin offset. The other outcome, a closed flow, then shows as a counter mismatch.
      if (closing(g))
        $display("[%0.3f ns] flow %0d: beat while the close is in flight, taken as for the open flow", now, g);
      if (sop) begin
        if (in_syn && f.open) begin
          segment_rejected = 1;
          count[s][C_REJECTED_SYN]++;
          flag_rejected_syn[s] = 1;
          return;
        end
        if (!in_syn && !f.open) begin
          segment_rejected = 1;
          count[s][C_REJECTED_CLOSED]++;
          flag_rejected_closed[s] = 1;
          return;
        end
        if (in_syn) begin
          if (policy_unsure[g])
            fail($sformatf("stimulus: syn for flow %0d while its policy is in transfer", g));
          f.close_all();
          f.open = 1;
          f.head = in_seq;
          f.tail = in_seq;
          f.policy = policy_table[g];
          f.incarnation = ++incarnations;
          f.open_seq = in_seq;
          count[s][C_OPENED]++;
        end
      end

      // classify the bytes against the head before this beat
      head_before = f.head;
      window_span = RING_BYTES - int'(head_before[5:0]);
      accepted = 0;
      duplicate = 0;
      beyond = 0;
      overwritten = 0;
      // every kept lane is its own byte, also where TKEEP has gaps
      for (int lane = 0; lane < 64; lane++) begin
        bit [31:0] b;
        bit [31:0] distance;
        bit [31:0] past_fin;
        int position;
        if (!tkeep[lane])
          continue;
        b = in_seq + 32'(lane);
        distance = b - head_before;
        past_fin = b - f.fin;
        position = int'(b % RING_BYTES);
        if (distance[31]) begin
          duplicate++;
        end else if (distance >= 32'(window_span) || (f.fin_known && !past_fin[31])) begin
          beyond++;
        end else begin
          accepted++;
          if (f.valid[position]) begin
            if (f.policy) begin
              f.data[position] = tdata[8 * lane +: 8];
              overwritten++;
            end
          end else begin
            f.valid[position] = 1;
            f.data[position] = tdata[8 * lane +: 8];
          end
        end
      end
      count[s][C_ACCEPTED] += accepted;
      count[s][C_DUPLICATE] += duplicate;
      count[s][C_BEYOND] += beyond;
      count[s][C_OVERWRITTEN] += overwritten;
      if (beyond > 0)
        flag_beyond[s] = 1;

      if (in_fin && !f.fin_known) begin
        f.fin_known = 1;
        f.fin = in_seq + 32'(end_lane);
        f.fin_strict = 0;
      end

      // release the contiguous prefix
      for (int step = 0; step < RING_BYTES; step++) begin
        int position;
        position = int'(f.head % RING_BYTES);
        if (!f.valid[position])
          break;
        f.pending.push_back(f.data[position]);
        f.valid[position] = 0;
        f.head++;
      end
      if (f.head != head_before) begin
        count[s][C_NOTICE]++;
        if (f.fin_known && f.head == f.fin)
          f.fin_strict = 1;
      end

      if (n > 0 && accepted == n)
        clean_beats.push_back('{g: g, incarnation: f.incarnation, end_offset: longint'(in_seq + 32'(end_lane) - f.open_seq)});
    endfunction

    // one m_axis beat
    function void deliver(bit [511:0] tdata, bit [63:0] tkeep, bit tlast, bit [M_TUSER_W-1:0] tuser);
      int g;
      int s;
      int n;
      bit fin;
      bit [31:0] seq;
      flow_state f;

      g = int'(tuser[GFLOW_W-1:0]);
      s = g % SLICE_COUNT;
      seq = tuser[U_SEQ +: 32];
      fin = tuser[M_FIN];
      n = keep_count(tkeep);
      f = flows[g];
      beats_out++;
      bytes_out += n;

      if (!tlast)
        fail($sformatf("output flow %0d seq %h: TLAST low", g, seq));
      if (tkeep != keep_mask(n)) begin
        fail($sformatf("output flow %0d seq %h: TKEEP %h not contiguous from lane 0", g, seq, tkeep));
        return;
      end
      if (!f.open) begin
        fail($sformatf("output flow %0d seq %h bytes %0d fin %0d: flow is not open", g, seq, n, fin));
        return;
      end
      if (seq != f.tail) begin
        fail($sformatf("output flow %0d: seq %h, expected %h", g, seq, f.tail));
        return;
      end
      if (n > f.pending.size()) begin
        fail($sformatf("output flow %0d seq %h: %0d bytes, only %0d released", g, seq, n, f.pending.size()));
        return;
      end
      if (n == 0 && !fin)
        fail($sformatf("output flow %0d seq %h: empty beat without fin", g, seq));
      for (int lane = 0; lane < n; lane++) begin
        byte unsigned expected;
        expected = f.pending.pop_front();
        if (tdata[8 * lane +: 8] != expected) begin
          fail($sformatf("output flow %0d seq %h lane %0d: data %h, expected %h", g, seq, lane, tdata[8 * lane +: 8], expected));
          break;
        end
      end
      f.tail = seq + 32'(n);
      delivered_by_incarnation[f.incarnation] = longint'(f.tail - f.open_seq);

      if (fin) begin
        if (!f.fin_known)
          fail($sformatf("output flow %0d seq %h: fin before the fin segment", g, seq));
        else if (below_head(f))
          $display("[%0.3f ns] flow %0d: fin offset %h below the head %h, %0d released bytes left undelivered",
                   $realtime, g, f.fin, f.head, f.pending.size());
        else if (f.tail != f.fin || f.head != f.fin)
          fail($sformatf("output flow %0d seq %h: fin with read end %h, head %h, fin offset %h", g, seq, f.tail, f.head, f.fin));
        f.close_kept();
        count[s][C_CLOSED]++;
      end else if (f.fin_known && f.fin_strict && f.tail == f.fin) begin
        fail($sformatf("output flow %0d seq %h: read ends at the fin offset without fin", g, seq));
      end
    endfunction

    // every released byte and every due fin has left
    function bit quiet();
      bit busy;
      busy = 0;
      for (int g = 0; g < ALL_FLOWS; g++)
        if (flows[g].open && (flows[g].pending.size() > 0 || closing(g)))
          busy = 1;
      return !busy;
    endfunction

    function void report_pending();
      foreach (flows[g]) begin
        flow_state f;
        f = flows[g];
        if (f.open && (f.pending.size() > 0 || closing(g)))
          fail($sformatf("flow %0d: %0d released bytes from %h not delivered, fin due %0d", g, f.pending.size(), f.tail, closing(g)));
      end
    endfunction

    // beats whose bytes were all accepted and have all left
    function longint delivered_clean_beats();
      longint total;
      total = 0;
      foreach (clean_beats[i])
        if (delivered_by_incarnation.exists(clean_beats[i].incarnation) &&
            delivered_by_incarnation[clean_beats[i].incarnation] >= clean_beats[i].end_offset)
          total++;
      return total;
    endfunction

  endclass

endpackage
