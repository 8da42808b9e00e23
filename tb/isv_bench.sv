// Testbench class of the sequence validator
package isv_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import isv_ref_pkg::*;

  // Minimum reset lengths
  // minimum reset lengths of the specification, section Resets
  localparam real RST_N_MIN_NS = 40.0;
  localparam int PRESETN_MIN_PCLK = 2;

  // The bench's pclk period, 1 ps longer than 5 ns
  localparam real PCLK_NS = 5.001;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam bit [11:0] ADDR_CMD = 12'h010;
  localparam bit [11:0] ADDR_CMD_SESSION = 12'h014;
  localparam bit [11:0] ADDR_CMD_SEQ = 12'h018;
  localparam bit [11:0] ADDR_RESULT0 = 12'h020;
  localparam bit [11:0] ADDR_RESULT1 = 12'h024;
  localparam bit [11:0] ADDR_COUNTER0 = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h4953_5601;

  localparam int OP_SETUP = 1;
  localparam int OP_STATUS = 2;
  localparam int OP_SNAPSHOT = 3;
  localparam int OP_POP_EVENT = 4;

  localparam int GEN_STEADY = 0;
  localparam int GEN_MIXED = 1;

  typedef struct {
    beat_t beat;
    int idle_before;
  } directed_t;

  typedef struct {
    beat_t beat;
    longint due;
  } resend_t;

  typedef struct {
    bit [6:0] session;
    bit [31:0] first;
    bit [31:0] last;
    int tag;
    longint cycle;
  } seen_request_t;

  typedef struct {
    int session;
    bit [31:0] first;
    bit [31:0] last;
  } expected_request_t;

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
  } apb_request_t;

  class isv_bench;

    virtual isv_port_if vif;

    // Bench state
    isv_ref_model model;
    string test_name = "";
    int seed = 1;
    int bench_errors = 0;
    longint cycle = 0;
    bit model_checking = 0;
    int entries = MAX_ENTRIES;

    // Ingress driver
    directed_t directed[$];
    resend_t resends[$];
    beat_t driven_beat;
    bit driven_valid = 0;
    longint ingress_count = 0;

    // Traffic generator
    bit generator_on = 0;
    int generator_mode = GEN_STEADY;
    bit session_active[SESSIONS];
    bit [31:0] next_seq[SESSIONS];
    beat_t sent[bit [38:0]];
    int run_session = 0;
    int run_left = 0;
    int loss_permille = 0;
    int duplicate_permille = 0;
    int invalid_permille = 0;
    int far_permille = 0;
    int idle_percent = 0;
    int burst_limit = 40;

    // Host model on the resend port
    bit host_ack_on = 1;
    bit host_resend_on = 0;
    int host_ack_min = 1;
    int host_ack_max = 4;
    int host_resend_min = 8;
    int host_resend_max = 64;
    bit host_presenting = 0;
    int host_tag = 0;
    bit [6:0] host_session = '0;
    bit [31:0] host_first = '0;
    bit [31:0] host_last = '0;
    longint host_ack_cycle = 0;
    longint last_ack_cycle = -1;
    bit ack_injection = 0;
    bit inject_ack = 0;
    bit [4:0] inject_tag = '0;
    seen_request_t dut_requests[$];

    // Egress sink and figures
    int sink_ready_percent = 100;
    bit sink_pause = 0;
    bit measure_on = 0;
    longint measure_cycles = 0;
    longint measure_ready_cycles = 0;
    longint measure_egress = 0;
    bit latency_on = 0;
    int latency_max = -1;
    longint egress_count = 0;
    longint ingress_cycle = 0;
    longint out_valid_cycle = -1;

    // APB driver
    apb_request_t apb_queue[$];
    bit apb_manual = 0;
    int apb_phase = 0;
    int apb_issued = 0;
    int apb_completed = 0;
    bit [31:0] apb_result_data[int];
    bit apb_result_error[int];
    bit apb_activity_on = 0;
    bit apb_activity_running = 0;

    // Time of the last pclk rising edge
    realtime pclk_rise = 0;

    // Reset levels for the bench module to drive
    mailbox #(bit) rst_n_level;
    mailbox #(bit) presetn_level;

    // Values for the bench to drive at the next edge
    bit ack_drive = 0;
    bit [4:0] ack_tag_drive = '0;
    bit out_ready_drive = 0;
    bit apb_select_drive = 0;
    bit apb_enable_drive = 0;
    bit apb_write_drive = 0;
    bit [11:0] apb_addr_drive = '0;
    bit [31:0] apb_data_drive = '0;

    function void set_rst_n(bit level);
      void'(rst_n_level.try_put(level));
    endfunction

    function void set_presetn(bit level);
      void'(presetn_level.try_put(level));
    endfunction

    // Error reporting
    function void check(bit condition, string message);
      if (!condition) begin
        bench_errors++;
        if (bench_errors <= 20) $display("ERROR: [cycle %0d] %s", cycle, message);
      end
    endfunction

    function int total_errors();
      return bench_errors + (model == null ? 0 : model.errors);
    endfunction

    // Beats
    function bit [6:0] random_len();
      int pick;
      pick = $urandom_range(99);
      if (pick < 35) return 7'd64;
      if (pick < 45) return 7'd1;
      return 7'($urandom_range(64, 1));
    endfunction

    function beat_t fresh_beat(int s, bit [31:0] seq);
      beat_t beat;
      beat.session = 7'(s);
      beat.seq = seq;
      beat.len = random_len();
      for (int i = 0; i < 16; i++) beat.data[i*32 +: 32] = $urandom();
      beat.posdup = 0;
      return beat;
    endfunction

    // The stored copy of a number, so that resends and duplicates are identical
    function beat_t stored_beat(int s, bit [31:0] seq);
      bit [38:0] key;
      key = {7'(s), seq};
      if (!sent.exists(key)) sent[key] = fresh_beat(s, seq);
      return sent[key];
    endfunction

    function void forget(int s, bit [31:0] first, bit [31:0] last);
      for (bit [31:0] seq = first; seq != last + 1; seq++) sent.delete({7'(s), seq});
    endfunction

    // Directed beats, each after idle cycles of its own
    function void send_beat(beat_t beat, int idle = 0);
      directed.push_back('{beat, idle});
    endfunction

    function void send(int s, bit [31:0] seq, bit posdup = 0, int idle = 0);
      beat_t beat;
      beat = stored_beat(s, seq);
      beat.posdup = posdup;
      directed.push_back('{beat, idle});
    endfunction

    function void send_range(int s, bit [31:0] first, bit [31:0] last, bit posdup = 0, int idle = 0);
      for (bit [31:0] seq = first; seq != last + 1; seq++) send(s, seq, posdup, idle);
    endfunction

    // A lost message is made and stored for its resend, but never sent
    function void lose(int s, bit [31:0] seq);
      void'(stored_beat(s, seq));
    endfunction

    // Copy of a stored message with one byte of its payload changed
    function beat_t corrupted(beat_t beat);
      int position;
      position = $urandom_range(beat.len - 1);
      beat.data[position*8 +: 8] = beat.data[position*8 +: 8] ^ 8'(1 << $urandom_range(7));
      return beat;
    endfunction

    // Copy of a possible duplicate whose CRC-32C differs from the original's
    // in bit k alone. A change c of the last four bytes changes the CRC by c
    // carried through 32 zero bits, so we carry bit k back through 32 zero
    // bits to find c.
    function beat_t digest_bit_changed(beat_t beat, int k);
      bit [31:0] change;
      bit [31:0] folded;
      beat_t copy;
      change = 32'h1 << k;
      repeat (32) begin
        folded = change[31] ? change ^ 32'h82F6_3B78 : change;
        change = {folded[30:0], change[31]};
      end
      copy = beat;
      copy.data[(beat.len - 4) * 8 +: 32] = beat.data[(beat.len - 4) * 8 +: 32] ^ change;
      copy.posdup = 1;
      check((model.crc32c(copy.data, copy.len) ^ model.crc32c(beat.data, beat.len)) == 32'h1 << k,
            $sformatf("bench: the change for digest bit %0d of a %0d-byte message is wrong", k, beat.len));
      return copy;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_sent(int timeout = 100000);
      int waited;
      waited = 0;
      while ((directed.size() > 0 || driven_valid) && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
      end
      check(waited < timeout, "directed beats were not taken by the ingress port");
    endtask

    // Traffic generator
    function bit session_ready(int s);
      return !model.waiting[s] && cycle >= model.settle_cycle[s];
    endfunction

    function bit session_eligible(int s);
      bit [31:0] lead;
      lead = next_seq[s] - model.expected[s];
      return session_active[s] && session_ready(s) && $signed(lead) < burst_limit;
    endfunction

    function bit loss_allowed(int s);
      bit [31:0] lead;
      lead = next_seq[s] - model.expected[s];
      return model.entries_in_use() + 5 <= entries && model.held_total < HOLD_SLOTS - 64 && $signed(lead) < 4;
    endfunction

    function bit generate_beat(output beat_t beat);
      int s;
      int pick;
      int back;
      bit [31:0] seq;
      beat = '{7'd0, 32'd0, 7'd0, 512'd0, 1'b0};
      s = -1;
      if (run_left > 0 && session_eligible(run_session)) begin
        s = run_session;
        run_left--;
      end else begin
        for (int attempt = 0; attempt < 24 && s < 0; attempt++) begin
          int candidate;
          candidate = $urandom_range(SESSIONS - 1);
          if (session_eligible(candidate)) s = candidate;
        end
        if (s < 0) return 0;
        run_session = s;
        run_left = $urandom_range(7);
      end
      if (generator_mode == GEN_STEADY) begin
        beat = stored_beat(s, next_seq[s]);
        next_seq[s]++;
        return 1;
      end
      pick = $urandom_range(999);
      if (pick < invalid_permille) begin
        beat = fresh_beat(s, next_seq[s] + $urandom_range(3));
        beat.len = ($urandom_range(1) == 0) ? 7'd0 : 7'($urandom_range(127, 65));
        return 1;
      end
      pick -= invalid_permille;
      if (pick < far_permille) begin
        beat = fresh_beat(s, model.expected[s] + 32768 + $urandom_range(1 << 20));
        return 1;
      end
      pick -= far_permille;
      if (pick < duplicate_permille) begin
        back = $urandom_range(24, 1);
        seq = next_seq[s] - back;
        if (sent.exists({7'(s), seq})) begin
          beat = sent[{7'(s), seq}];
          beat.posdup = $urandom_range(3) != 0;
          if ($urandom_range(3) == 0) beat = corrupted(beat);
          return 1;
        end
      end
      pick -= duplicate_permille;
      if (pick < loss_permille && loss_allowed(s)) begin
        lose(s, next_seq[s]);
        next_seq[s]++;
      end
      beat = stored_beat(s, next_seq[s]);
      next_seq[s]++;
      return 1;
    endfunction

    // Host model: a request is answered by resending its whole range
    function void schedule_resend(bit [6:0] s, bit [31:0] first, bit [31:0] last);
      longint due;
      bit [31:0] span;
      span = last - first;
      if (span > 4096) begin
        check(0, $sformatf("request session %0d %0d to %0d is too long to answer", s, first, last));
        return;
      end
      due = cycle + $urandom_range(host_resend_max, host_resend_min);
      for (bit [31:0] seq = first; seq != last + 1; seq++) begin
        beat_t beat;
        if (!sent.exists({s, seq})) begin
          check(0, $sformatf("request session %0d asks for %0d, which was never sent", s, seq));
        end else begin
          beat = sent[{s, seq}];
          beat.posdup = 1;
          resends.push_back('{beat, due});
        end
      end
    endfunction

    // Next ingress beat: directed beats first, then resends that are due, then
    // the generator
    function bit next_beat(output beat_t beat);
      beat = '{7'd0, 32'd0, 7'd0, 512'd0, 1'b0};
      if (directed.size() > 0) begin
        if (directed[0].idle_before > 0) begin
          directed[0].idle_before--;
          return 0;
        end
        beat = directed.pop_front().beat;
        return 1;
      end
      if (cycle < model.guard_until) return 0;
      for (int i = 0; i < resends.size(); i++) begin
        if (resends[i].due <= cycle && session_ready(resends[i].beat.session)) begin
          beat = resends[i].beat;
          resends.delete(i);
          return 1;
        end
      end
      if (generator_on && $urandom_range(99) >= idle_percent) return generate_beat(beat);
      return 0;
    endfunction

    // Work of one clk edge. Everything that the model sees happens here, in the
    // order acknowledge, request, ingress, egress, so that the model's order is
    // fixed.
    function void core_edge();
      int latency;
      beat_t beat;
      cycle = cycle + 1;
      model.now = cycle;
      if (vif.rst_n) begin

        // Request presented
        if (vif.rr_req && !host_presenting) begin
          host_presenting = 1;
          host_tag = vif.rr_tag;
          host_session = vif.rr_session;
          host_first = vif.rr_seq;
          host_last = vif.rr_last;
          host_ack_cycle = cycle + $urandom_range(host_ack_max, host_ack_min);
          dut_requests.push_back('{vif.rr_session, vif.rr_seq, vif.rr_last, int'(vif.rr_tag), cycle});
          if (model_checking) model.request_presented(vif.rr_tag, vif.rr_session, vif.rr_seq, vif.rr_last);
        end

        // Acknowledge
        if (vif.rr_ack) begin
          if (vif.rr_req && vif.rr_ack_tag == vif.rr_tag) begin
            if (model_checking) model.ack(vif.rr_tag);
            last_ack_cycle = cycle;
            if (host_presenting && host_resend_on) schedule_resend(host_session, host_first, host_last);
            host_presenting = 0;
          end else if (model_checking) begin
            model.ack_error();
          end
        end

        // Ingress
        if (vif.in_valid && vif.in_ready) begin
          if (model_checking) void'(model.accept(driven_beat));
          ingress_count++;
          ingress_cycle = cycle;
          driven_valid = 0;
        end

        // Egress
        if (vif.out_valid && out_valid_cycle < 0) out_valid_cycle = cycle;
        if (vif.out_valid && vif.out_ready) begin
          egress_count++;
          if (model_checking) begin
            latency = model.egress_observed(vif.out_session, vif.out_seq, vif.out_len, vif.out_data);
            if (latency_on && latency > latency_max) latency_max = latency;
          end
          if (measure_on) measure_egress++;
        end
        if (measure_on) begin
          measure_cycles++;
          if (vif.out_ready) measure_ready_cycles++;
        end
      end else begin
        if (vif.in_valid && vif.in_ready) driven_valid = 0;
        host_presenting = 0;
      end

      // Next ingress beat
      if (!driven_valid && vif.rst_n) begin
        if (next_beat(beat)) begin
          driven_beat = beat;
          driven_valid = 1;
        end
      end

      // Acknowledge, one cycle long
      if (inject_ack) begin
        ack_drive = 1;
        ack_tag_drive = inject_tag;
        inject_ack = 0;
      end else if (vif.rst_n && host_presenting && host_ack_on && cycle >= host_ack_cycle && !vif.rr_ack) begin
        ack_drive = 1;
        ack_tag_drive = 5'(host_tag);
      end else begin
        ack_drive = 0;
      end

      out_ready_drive = !sink_pause && ($urandom_range(99) < sink_ready_percent);
    endfunction

    // Work of one pclk edge of the APB driver
    function void apb_edge();
      apb_request_t request;
      // The APB master shares presetn, so a reset ends its access and empties
      // its queue; each access cut so reports an error
      if (!vif.presetn) begin
        if (apb_phase != 0) begin
          apb_completed++;
          apb_result_data[apb_completed] = '0;
          apb_result_error[apb_completed] = 1;
        end
        while (apb_queue.size() > 0) begin
          void'(apb_queue.pop_front());
          apb_completed++;
          apb_result_data[apb_completed] = '0;
          apb_result_error[apb_completed] = 1;
        end
        apb_select_drive = 0;
        apb_enable_drive = 0;
        apb_phase = 0;
        return;
      end
      if (apb_phase == 1) begin
        apb_enable_drive = 1;
        apb_phase = 2;
      end else if (apb_phase == 2) begin
        apb_completed++;
        apb_result_data[apb_completed] = vif.apb_prdata;
        apb_result_error[apb_completed] = vif.apb_pslverr;
        apb_select_drive = 0;
        apb_enable_drive = 0;
        apb_phase = 0;
      end
      if (apb_phase == 0 && apb_queue.size() > 0) begin
        request = apb_queue.pop_front();
        apb_select_drive = 1;
        apb_enable_drive = 0;
        apb_write_drive = request.write;
        apb_addr_drive = request.addr;
        apb_data_drive = request.data;
        apb_phase = 1;
      end
    endfunction

    task apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
      int ticket;
      apb_issued++;
      ticket = apb_issued;
      apb_queue.push_back('{write, addr, wdata});
      while (apb_completed < ticket) @(posedge vif.pclk);
      rdata = apb_result_data[ticket];
      error = apb_result_error[ticket];
      apb_result_data.delete(ticket);
      apb_result_error.delete(ticket);
    endtask

    task apb_write(bit [11:0] addr, bit [31:0] wdata, output bit error);
      bit [31:0] rdata;
      apb_access(1, addr, wdata, rdata, error);
    endtask

    task apb_read(bit [11:0] addr, output bit [31:0] rdata, output bit error);
      apb_access(0, addr, '0, rdata, error);
    endtask

    task apb_write_ok(bit [11:0] addr, bit [31:0] wdata);
      bit error;
      apb_write(addr, wdata, error);
      check(!error, $sformatf("APB write of 0x%03h ended with pslverr", addr));
    endtask

    task apb_read_ok(bit [11:0] addr, output bit [31:0] rdata);
      bit error;
      apb_read(addr, rdata, error);
      check(!error, $sformatf("APB read of 0x%03h ended with pslverr", addr));
    endtask

    // Commands
    task wait_not_busy(output bit [31:0] status, input bit expect_busy, input string what);
      int polls;
      polls = 0;
      apb_read_ok(ADDR_STATUS, status);
      if (expect_busy) check(status[1], $sformatf("STATUS.busy was not set after the %s command was written", what));
      while (status[1] && polls < 400) begin
        apb_read_ok(ADDR_STATUS, status);
        polls++;
      end
      check(!status[1], $sformatf("the %s command never finished", what));
    endtask

    task command(int opcode, output bit [31:0] result0, output bit [31:0] result1);
      bit [31:0] status;
      string what;
      case (opcode)
        OP_SETUP: what = "SETUP";
        OP_STATUS: what = "STATUS";
        OP_SNAPSHOT: what = "SNAPSHOT";
        default: what = "POP_EVENT";
      endcase
      apb_write_ok(ADDR_CMD, 32'(opcode));
      wait_not_busy(status, 1, what);
      check(!status[2], $sformatf("STATUS.cmd_error is set after the %s command", what));
      result0 = '0;
      result1 = '0;
      if (opcode == OP_STATUS || opcode == OP_POP_EVENT) begin
        apb_read_ok(ADDR_RESULT0, result0);
        apb_read_ok(ADDR_RESULT1, result1);
      end
    endtask

    task setup_session(int s, bit [31:0] seq, bit enable = 1);
      bit [31:0] result0;
      bit [31:0] result1;
      apb_write_ok(ADDR_CMD_SESSION, {23'd0, enable, 1'b0, 7'(s)});
      apb_write_ok(ADDR_CMD_SEQ, seq);
      command(OP_SETUP, result0, result1);
      if (model != null) model.setup(s, seq, enable);
      next_seq[s] = seq;
    endtask

    task check_counters(string where);
      bit [31:0] result0;
      bit [31:0] result1;
      bit [31:0] value;
      string names[16];
      names = '{"accepted", "held", "released", "drop_invalid", "drop_early_dup", "drop_no_slot", "drop_beyond",
                "drop_far", "posdup_match", "posdup_mismatch", "stale", "requests", "ack_errors",
                "event_overflow", "egress", "setups"};
      command(OP_SNAPSHOT, result0, result1);
      for (int i = 0; i < 16; i++) begin
        apb_read_ok(ADDR_COUNTER0 + 12'(4 * i), value);
        check(value == model.counter[i], $sformatf("%s: counter %0d (%s) reads %0d, expected %0d", where, i, names[i],
                                                   value, model.counter[i]));
      end
    endtask

    task check_status(int s, string where);
      bit [31:0] result0;
      bit [31:0] result1;
      apb_write_ok(ADDR_CMD_SESSION, {24'd0, 1'b0, 7'(s)});
      command(OP_STATUS, result0, result1);
      check(result0 == model.expected[s], $sformatf("%s: STATUS of session %0d gives expected number %0d, model %0d",
                                                     where, s, result0, model.expected[s]));
      check(result1[26:0] == model.status_result1(s)[26:0],
            $sformatf("%s: STATUS of session %0d gives RESULT1 0x%07h, model 0x%07h", where, s, result1[26:0],
                      model.status_result1(s)[26:0]));
    endtask

    // After a core reset the expected number is whatever the tracker RAM holds
    task check_status_cleared(int s, string where);
      bit [31:0] result0;
      bit [31:0] result1;
      apb_write_ok(ADDR_CMD_SESSION, {24'd0, 1'b0, 7'(s)});
      command(OP_STATUS, result0, result1);
      check(result1[26:0] == '0, $sformatf("%s: STATUS of session %0d gives RESULT1 0x%07h after the core reset", where,
                                           s, result1[26:0]));
    endtask

    task check_events(string where, int count);
      bit [31:0] result0;
      bit [31:0] result1;
      bit valid;
      event_t item;
      for (int i = 0; i < count; i++) begin
        command(OP_POP_EVENT, result0, result1);
        model.pop_event(valid, item);
        check(result1[31] == valid, $sformatf("%s: POP_EVENT valid is %0d, expected %0d", where, result1[31], valid));
        if (valid && result1[31]) begin
          check(result1[10:8] == 3'(item.code) && result1[6:0] == item.session && result0 == item.seq,
                $sformatf("%s: event code %0d session %0d seq %0d, expected code %0d session %0d seq %0d", where,
                          result1[10:8], result1[6:0], result0, item.code, item.session, item.seq));
        end
        if (!valid) break;
      end
    endtask

    // Requests against the ones that the specification predicts
    task expect_requests(string where, int mark, expected_request_t list[$]);
      int seen;
      seen = dut_requests.size() - mark;
      check(seen == list.size(), $sformatf("%s: %0d requests, expected %0d", where, seen, list.size()));
      for (int i = 0; i < list.size() && i < seen; i++) begin
        check(dut_requests[mark + i].session == list[i].session && dut_requests[mark + i].first == list[i].first
              && dut_requests[mark + i].last == list[i].last,
              $sformatf("%s: request %0d is session %0d %0d to %0d, expected session %0d %0d to %0d", where, i,
                        dut_requests[mark + i].session, dut_requests[mark + i].first, dut_requests[mark + i].last,
                        list[i].session, list[i].first, list[i].last));
      end
    endtask

    function bit request_seen(int mark, int s, bit [31:0] first, bit [31:0] last);
      for (int i = mark; i < dut_requests.size(); i++) begin
        if (dut_requests[i].session == s && dut_requests[i].first == first && dut_requests[i].last == last) return 1;
      end
      return 0;
    endfunction

    // Session s is set up at first, loses first and sends the next number, so
    // it asks for first alone; the request must take the given tag
    task request_on_tag(int s, bit [31:0] first, int expected_tag);
      int mark;
      int tag;
      setup_session(s, first);
      mark = dut_requests.size();
      lose(s, first);
      send(s, first + 1, 0, 2);
      wait_request(mark, s, first, first, "set-up of a presented entry");
      tag = dut_requests.size() > mark ? dut_requests[mark].tag : -1;
      check(tag == expected_tag, $sformatf("set-up of a presented entry: session %0d has tag %0d, expected %0d", s, tag,
                                           expected_tag));
    endtask

    task wait_request(int mark, int s, bit [31:0] first, bit [31:0] last, string where);
      int waited;
      waited = 0;
      while (!request_seen(mark, s, first, last) && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      check(waited < 2000, $sformatf("%s: no request session %0d %0d to %0d", where, s, first, last));
    endtask

    function int request_count(int mark, int s, bit [31:0] first, bit [31:0] last);
      int count;
      count = 0;
      for (int i = mark; i < dut_requests.size(); i++) begin
        if (dut_requests[i].session == s && dut_requests[i].first == first && dut_requests[i].last == last) count++;
      end
      return count;
    endfunction

    task wait_request_count(int mark, int s, bit [31:0] first, bit [31:0] last, int count, string where);
      int waited;
      waited = 0;
      while (request_count(mark, s, first, last) < count && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      check(waited < 2000, $sformatf("%s: request session %0d %0d to %0d seen fewer than %0d times", where, s, first,
                                     last, count));
    endtask

    // Quiet point: nothing in flight, nothing predicted left over
    function bit busy();
      return directed.size() > 0 || resends.size() > 0 || driven_valid || host_presenting
             || model.egress_outstanding() > 0 || model.pending.size() > 0;
    endfunction

    task wait_quiet(string where, int timeout = 40000);
      int calm;
      int waited;
      generator_on = 0;
      calm = 0;
      waited = 0;
      while (calm < 48 && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
        if (busy()) calm = 0;
        else calm++;
      end
      if (calm < 48) begin
        check(0, $sformatf("%s: no quiet point after %0d cycles (%0d directed, %0d resends, %0d egress, %0d requests)",
                           where, timeout, directed.size(), resends.size(), model.egress_outstanding(),
                           model.pending.size()));
      end
      model.check_drained(where);
    endtask

    // Resets
    task clear_traffic();
      generator_on = 0;
      directed.delete();
      resends.delete();
      run_left = 0;
    endtask

    task core_reset_assert();
      set_rst_n(0);
      if (model != null) model.reset();
      host_presenting = 0;
      resends.delete();
    endtask

    task wait_core_ready(string where);
      bit [31:0] status;
      int polls;
      polls = 0;
      apb_read_ok(ADDR_STATUS, status);
      while (!status[0] && polls < 100) begin
        apb_read_ok(ADDR_STATUS, status);
        polls++;
      end
      check(status[0], $sformatf("%s: STATUS.core_ready does not rise after the core reset", where));
    endtask

    // A moment for a reset edge at least 50 ps from every clock edge: a
    // clk falling edge plus offset, moved on when a pclk rising edge is near
    task reset_moment(real offset);
      real next_rise;
      @(negedge vif.clk);
      #(offset);
      next_rise = pclk_rise + PCLK_NS;
      if ($realtime - pclk_rise < 0.1 || next_rise - $realtime < 0.1) #0.2;
    endtask

    task full_reset(string where);
      clear_traffic();
      reset_moment(0.1);
      core_reset_assert();
      set_presetn(0);
      #(RST_N_MIN_NS * 2.0);
      set_rst_n(1);
      set_presetn(1);
      repeat (4) @(posedge vif.pclk);
      wait_core_ready(where);
    endtask

    // Number of resend entries, found at the port: with every request left
    // open, the requests stop when the entries run out
    task discover_entries();
      int mark;
      int count;
      model_checking = 0;
      host_ack_on = 1;
      host_ack_min = 1;
      host_ack_max = 2;
      host_resend_on = 0;
      for (int s = 0; s <= MAX_ENTRIES; s++) setup_session(s, 32'd1000);
      mark = dut_requests.size();
      for (int s = 0; s <= MAX_ENTRIES; s++) send(s, 32'd1001, 0, 8);
      wait_sent();
      wait_cycles(200);
      count = dut_requests.size() - mark;
      check(count >= 8 && count <= MAX_ENTRIES,
            $sformatf("%0d requests with every entry left open, expected 8 to 32", count));
      for (int i = 0; i < count; i++) begin
        check(dut_requests[mark + i].tag == i && dut_requests[mark + i].session == i,
              $sformatf("request %0d with every entry open has tag %0d session %0d", i, dut_requests[mark + i].tag,
                        dut_requests[mark + i].session));
      end
      if (count >= 8 && count <= MAX_ENTRIES) entries = count;
      else entries = 8;
      $display("resend entries: %0d", entries);
      full_reset("entry count");
      sent.delete();
      model.entries = entries;
      model.reset();
      model_checking = 1;
    endtask

    task set_host(int ack_min, int ack_max, bit resend_on, int resend_min = 8, int resend_max = 64);
      host_ack_on = 1;
      host_ack_min = ack_min;
      host_ack_max = ack_max;
      host_resend_on = resend_on;
      host_resend_min = resend_min;
      host_resend_max = resend_max;
    endtask

    task setup_sessions(int first, int count, bit random_start);
      bit [31:0] seq;
      for (int s = first; s < first + count; s++) begin
        seq = random_start ? $urandom() : 32'(1000 * s);
        if (random_start && s % 16 == 3) seq = 32'hFFFF_FFF0 + $urandom_range(15);
        setup_session(s, seq);
        session_active[s] = 1;
      end
    endtask

    task run_generator(int mode, int cycles);
      generator_mode = mode;
      generator_on = 1;
      wait_cycles(cycles);
      generator_on = 0;
    endtask

    task set_mix(int loss, int duplicate, int invalid, int far);
      loss_permille = loss;
      duplicate_permille = duplicate;
      invalid_permille = invalid;
      far_permille = far;
    endtask

    // Expected request lists
    expected_request_t expected_list[$];

    function void expect_clear();
      expected_list.delete();
    endfunction

    function void expect_add(int s, bit [31:0] first, bit [31:0] last);
      expected_list.push_back('{s, first, last});
    endfunction

    task expect_check(string where, int mark);
      expect_requests(where, mark, expected_list);
    endtask

    task send_dup(int s, bit [31:0] seq, int idle, bit corrupt);
      beat_t beat;
      beat = stored_beat(s, seq);
      beat.posdup = 1;
      if (corrupt) beat = corrupted(beat);
      send_beat(beat, idle);
    endtask

    task measure_start();
      measure_cycles = 0;
      measure_ready_cycles = 0;
      measure_egress = 0;
      measure_on = 1;
    endtask

    // Sustained workload
    task test_workload();
      int latency;
      longint rate;
      set_host(1, 20, 1, 16, 300);
      setup_sessions(0, SESSIONS, 1);
      sink_ready_percent = 100;

      // Latency of a lone in-order message
      latency_on = 1;
      latency_max = -1;
      for (int i = 0; i < 8; i++) begin
        int s;
        s = $urandom_range(SESSIONS - 1);
        send(s, next_seq[s], 0, 24);
        next_seq[s]++;
        wait_sent();
        wait_cycles(24);
      end
      latency_on = 0;
      latency = latency_max;
      $display("FIGURE inorder_latency_cycles %0d", latency);
      check(latency >= 1 && latency <= 9, $sformatf("in-order latency is %0d cycles, the limit is 9", latency));

      // Lone messages again with out_ready low, since out_valid must not wait for it
      for (int i = 0; i < 4; i++) begin
        int s;
        int waited;
        s = $urandom_range(SESSIONS - 1);
        sink_pause = 1;
        out_valid_cycle = -1;
        send(s, next_seq[s], 0, 24);
        next_seq[s]++;
        wait_sent();
        waited = 0;
        while (out_valid_cycle < 0 && waited < 40) begin
          @(posedge vif.clk);
          waited++;
        end
        check(out_valid_cycle - ingress_cycle == latency,
              $sformatf("with out_ready low, out_valid rises %0d cycles after the beat is taken, not %0d",
                        out_valid_cycle < 0 ? waited : out_valid_cycle - ingress_cycle, latency));
        sink_pause = 0;
        wait_cycles(24);
      end

      // Steady in-order window: runs of one session and back-to-back sessions
      generator_mode = GEN_STEADY;
      generator_on = 1;
      wait_cycles(64);
      measure_start();
      wait_cycles(4000);
      measure_on = 0;
      generator_on = 0;
      rate = measure_egress * 1000 / measure_cycles;
      $display("FIGURE messages_per_kcycle %0d", rate);
      check(rate >= 1000, $sformatf("%0d messages per 1000 cycles in the steady window, the minimum is 1000", rate));
      wait_quiet("steady window");

      // Gaps, resends and duplicates
      set_mix(15, 30, 3, 1);
      sink_ready_percent = 90;
      run_generator(GEN_MIXED, 100000);
      sink_ready_percent = 100;
      wait_quiet("mixed traffic");
      check_counters("workload");
      for (int i = 0; i < 6; i++) check_status($urandom_range(SESSIONS - 1), "workload");
      check_events("workload", 4);
    endtask

    // Heavier losses, slow host and random out_ready
    task test_traffic();
      longint ratio;
      set_host(1, 60, 1, 1, 500);
      setup_sessions(0, 64, 1);

      // Egress throughput with random out_ready
      for (int round = 0; round < 2; round++) begin
        sink_ready_percent = round == 0 ? 50 : 80;
        generator_mode = GEN_STEADY;
        generator_on = 1;
        wait_cycles(64);
        measure_start();
        wait_cycles(3000);
        measure_on = 0;
        generator_on = 0;
        ratio = measure_egress * 1000 / measure_ready_cycles;
        $display("out_ready %0d%%: %0d beats in %0d ready cycles", sink_ready_percent, measure_egress,
                 measure_ready_cycles);
        check(ratio >= 970, $sformatf("only %0d beats per 1000 cycles with out_ready high", ratio));
        wait_quiet("throughput");
      end

      set_mix(40, 60, 10, 3);
      idle_percent = 10;
      sink_ready_percent = 70;
      run_generator(GEN_MIXED, 60000);
      idle_percent = 0;
      sink_ready_percent = 100;
      wait_quiet("heavy traffic");
      check_counters("traffic");
      for (int i = 0; i < 6; i++) check_status($urandom_range(63), "traffic");
      check_events("traffic", 4);
    endtask

    // R1 and R2: forwarding between messages of one session in flight
    task test_forwarding();
      int mark;
      bit [31:0] e;
      set_host(1, 3, 0);
      setup_sessions(0, 16, 0);

      // R1: back-to-back same-session streams
      for (int i = 0; i < 64; i++) begin
        send(0, next_seq[0]);
        next_seq[0]++;
      end
      for (int i = 0; i < 200; i++) begin
        int s;
        int run;
        s = $urandom_range(3);
        run = $urandom_range(4, 1);
        repeat (run) begin
          send(s, next_seq[s], 0, $urandom_range(3) == 0 ? 1 : 0);
          next_seq[s]++;
        end
      end
      wait_quiet("R1 streams");

      // R1: possible duplicates at d = -1 and -2 right after the original passed
      for (int i = 0; i < 96; i++) begin
        int s;
        bit [31:0] n;
        s = 4 + $urandom_range(1);
        n = next_seq[s];
        send(s, n);
        case ($urandom_range(4))
          0: begin
            send_dup(s, n, 0, $urandom_range(3) == 0);
            send(s, n + 1, 0, 0);
          end
          1: begin
            send(s, n + 1, 0, 0);
            send_dup(s, n + 1, $urandom_range(2), $urandom_range(3) == 0);
            send_dup(s, n, $urandom_range(2), $urandom_range(3) == 0);
          end
          2: begin
            send(s, n + 1, 0, 0);
            send_dup(s, n, 0, $urandom_range(3) == 0);
          end
          3: begin
            send(s, n + 1, 0, 0);
            send(9 - s, next_seq[9 - s], 0, 0);
            next_seq[9 - s]++;
            send_dup(s, n + 1, 0, $urandom_range(3) == 0);
          end
          default: begin
            send(s, n + 1, 0, 0);
            send_dup(s, n, 0, 0);
            send_dup(s, n + 1, 0, 0);
          end
        endcase
        next_seq[s] = n + 2;
      end
      wait_quiet("R1 duplicates");

      // R1: 20 lost and 21, 22, 23 back to back make one request
      for (int round = 0; round < 8; round++) begin
        mark = dut_requests.size();
        e = next_seq[6];
        lose(6, e);
        send(6, e + 1, 0, 0);
        send(6, e + 2, 0, round % 2);
        send(6, e + 3, 0, 0);
        wait_sent();
        wait_cycles(30);
        expect_clear();
        expect_add(6, e, e);
        expect_check("R1 one request", mark);
        send(6, e, 1, 0);
        next_seq[6] = e + 4;
        wait_quiet("R1 one request");
      end

      // R1: 101 then 100 back to back, with other sessions holding slots
      for (int s = 7; s <= 8; s++) begin
        lose(s, next_seq[s]);
        send_range(s, next_seq[s] + 1, next_seq[s] + 3, 0, 1);
      end
      wait_sent();
      for (int round = 0; round < 24; round++) begin
        int s;
        s = 9 + round % 3;
        e = next_seq[s];
        case (round % 4)
          0: begin
            send(s, e + 1, 0, 0);
            send(s, e, 0, 0);
            next_seq[s] = e + 2;
          end
          1: begin
            send(s, e + 2, 0, 0);
            send(s, e + 1, 0, 0);
            send(s, e, 0, 0);
            next_seq[s] = e + 3;
          end
          2: begin
            send(s, e + 1, 0, 0);
            send(s, e, 0, 1);
            send(s, e + 2, 0, 0);
            next_seq[s] = e + 3;
          end
          default: begin
            send(s, e + 3, 0, 0);
            send(s, e + 1, 0, 0);
            send(s, e, 0, 0);
            send(s, e + 2, 0, 0);
            next_seq[s] = e + 4;
          end
        endcase
        wait_cycles($urandom_range(6));
      end
      for (int s = 7; s <= 8; s++) begin
        send(s, next_seq[s], 1, 2);
        next_seq[s] += 4;
      end
      wait_quiet("R1 reverse order");

      // R2: long out_ready pauses behind same-session streams
      for (int round = 0; round < 12; round++) begin
        for (int i = 0; i < 30; i++) begin
          send(12, next_seq[12], 0, 0);
          next_seq[12]++;
        end
        wait_cycles($urandom_range(30));
        sink_pause = 1;
        wait_cycles($urandom_range(round < 6 ? 12 : 300, 1));
        sink_pause = 0;
        wait_quiet("R2 stream pause");
      end

      // R2: pauses while a release drains behind same-session messages
      for (int round = 0; round < 16; round++) begin
        int s;
        s = 13 + round % 3;
        e = next_seq[s];
        lose(s, e);
        send_range(s, e + 1, e + 8, 0, 1);
        wait_sent();
        wait_cycles(20);
        send(s, e, 1, 0);
        send_range(s, e + 9, e + 14, 0, 0);
        send(12, next_seq[12], 0, 0);
        next_seq[12]++;
        next_seq[s] = e + 15;
        wait_cycles($urandom_range(10));
        sink_pause = 1;
        wait_cycles($urandom_range(round % 2 == 0 ? 10 : 200, 1));
        sink_pause = 0;
        wait_quiet("R2 release pause");
      end

      // Random out_ready over all of it
      sink_ready_percent = 40;
      for (int i = 0; i < 400; i++) begin
        int s;
        s = $urandom_range(15);
        if ($urandom_range(9) == 0) begin
          send(s, next_seq[s] + 1, 0, 0);
          send(s, next_seq[s], 0, $urandom_range(1));
          next_seq[s] += 2;
        end else begin
          send(s, next_seq[s], 0, 0);
          next_seq[s]++;
        end
      end
      wait_quiet("R2 random out_ready");
      sink_ready_percent = 100;
      check_counters("forwarding");
      for (int s = 0; s < 16; s++) check_status(s, "forwarding");
    endtask

    // Worked examples of the specification section "Gap tracking", the digest
    // stash case and R3
    task test_gaps();
      int mark;
      int x;
      int filler;
      int waiting_session[2];
      bit [31:0] e;
      set_host(1, 3, 0);
      model.strict_tags = 1;
      waiting_session = '{59, 118};

      // Examples 1 and 2
      setup_session(1, 100);
      mark = dut_requests.size();
      lose(1, 100);
      send_range(1, 101, 108, 0, 2);
      wait_sent();
      wait_cycles(30);
      expect_clear();
      expect_add(1, 100, 100);
      expect_check("example 1", mark);
      check_status(1, "example 1");
      send_range(1, 109, 150, 0, 1);
      wait_sent();
      wait_cycles(30);
      expect_add(1, 109, 109);
      expect_check("example 2, burst", mark);
      send(1, 100, 1, 4);
      wait_sent();
      wait_cycles(30);
      expect_check("example 2, resend of 100", mark);
      check_status(1, "example 2, resend of 100");
      send(1, 109, 1, 4);
      wait_sent();
      wait_cycles(30);
      expect_add(1, 110, 150);
      expect_check("example 2, resend of 109", mark);
      send_range(1, 110, 150, 1, 0);
      wait_quiet("example 2");
      expect_check("example 2", mark);

      // Example 3
      setup_session(2, 100);
      mark = dut_requests.size();
      lose(2, 100);
      send_range(2, 101, 150, 0, 1);
      wait_sent();
      wait_cycles(30);
      send(2, 109, 1, 4);
      wait_sent();
      wait_cycles(30);
      check_status(2, "example 3, early resend of 109");
      send(2, 100, 1, 4);
      wait_sent();
      wait_cycles(30);
      expect_clear();
      expect_add(2, 100, 100);
      expect_add(2, 109, 109);
      expect_add(2, 109, 150);
      expect_check("example 3", mark);
      send_range(2, 109, 150, 1, 0);
      wait_quiet("example 3");
      expect_check("example 3", mark);

      // Example 4 on a full hold buffer. Every entry is busy, so the first
      // no-slot drop takes over the session's open entry. The host holds that
      // request unacknowledged, so the later drops find no open entry and
      // wait. Once it is acknowledged the entry is open again, and one
      // deferred request asks for the rest as a run.
      x = 16;
      setup_session(x, 100);
      for (int s = 17; s <= 48; s++) setup_session(s, 0);
      mark = dut_requests.size();
      expect_clear();
      for (bit [31:0] seq = 100; seq <= 104; seq++) lose(x, seq);
      send(x, 105, 0, 4);
      expect_add(x, 100, 104);
      for (int s = 17; s <= 48; s++) begin
        lose(s, 0);
        send_range(s, 1, s == 48 ? 7 : 8, 0, 1);
        if (s - 17 < entries - 1) expect_add(s, 0, 0);
      end
      wait_sent();
      wait_cycles(40);
      check(model.held_total == HOLD_SLOTS, $sformatf("example 4 filled %0d hold slots", model.held_total));
      host_ack_on = 0;
      send_range(x, 101, 104, 0, 4);
      wait_sent();
      wait_cycles(40);
      check_status(x, "example 4, no-slot drops");
      expect_add(x, 101, 101);
      expect_check("example 4, no-slot drops", mark);
      host_ack_on = 1;
      wait_request(mark, x, 102, 104, "example 4, deferred request");
      expect_add(x, 102, 104);
      expect_check("example 4, deferred request", mark);
      send(17, 0, 1, 4);
      send_range(x, 101, 104, 1, 20);
      send(x, 100, 1, 20);
      for (int s = 17 + entries - 1; s <= 48; s++) expect_add(s, 0, 0);
      for (int s = 18; s <= 48; s++) begin
        wait_request(mark, s, 0, 0, "example 4, fillers");
        send(s, 0, 1, 20);
        wait_sent();
      end
      wait_quiet("example 4");
      expect_check("example 4", mark);

      // Example 5, for a session low and one high in the number range
      foreach (waiting_session[i]) begin
        x = waiting_session[i];
        setup_session(x, 100);
        for (int s = 60; s < 60 + entries; s++) setup_session(s, 0);
        mark = dut_requests.size();
        expect_clear();
        for (int s = 60; s < 60 + entries; s++) begin
          for (bit [31:0] seq = 0; seq < 20; seq++) lose(s, seq);
          send(s, 20, 0, 4);
          expect_add(s, 0, 20);
        end
        wait_sent();
        wait_cycles(40);
        for (bit [31:0] seq = 100; seq < 120; seq++) lose(x, seq);
        send(x, 120, 0, 4);
        wait_sent();
        wait_cycles(40);
        check(model.waiting[x], "example 5: the model does not mark the session waiting");
        check_status(x, "example 5, every tag busy");
        expect_check("example 5, every tag busy", mark);
        send_range(60, 0, 20, 1, 0);
        wait_sent();
        wait_cycles(40);
        expect_add(x, 100, 120);
        expect_check("example 5, deferred request", mark);
        check_status(x, "example 5, deferred request");
        send_range(x, 100, 120, 1, 0);
        for (int s = 61; s < 60 + entries; s++) send_range(s, 0, 20, 1, 0);
        wait_quiet("example 5");
        expect_check("example 5", mark);
      end

      // A session waits with a beyond request due and every tag busy, and its
      // window lacks only the number at p, which has been asked for. That
      // number arrives a few cycles behind the advance that frees a tag, so
      // the hold or the deferred request makes the beyond request. The host
      // holds the session's own requests unacknowledged, because with an open
      // entry the session would take it over instead of waiting.
      for (int round = 0; round < 28; round++) begin
        int p;
        int used;
        x = 70;
        p = 1 + round / 4;
        used = p == 1 ? 1 : 2;
        setup_session(x, 100);
        for (int s = 71; s < 71 + entries - used; s++) setup_session(s, 0);
        mark = dut_requests.size();
        expect_clear();
        for (int s = 71; s < 71 + entries - used; s++) begin
          lose(s, 0);
          send(s, 1, 0, 2);
          expect_add(s, 0, 0);
        end
        wait_sent();
        wait_cycles(40);
        expect_check("hold behind a freed tag, other sessions", mark);
        host_ack_on = 0;
        lose(x, 100);
        lose(x, 32'(100 + p));
        for (int q = 1; q <= 8; q++) begin
          if (q != p) send(x, 32'(100 + q), 0, 2);
        end
        if (p == 1) begin
          expect_add(x, 100, 101);
        end else begin
          expect_add(x, 100, 100);
          expect_add(x, 32'(100 + p), 32'(100 + p));
        end
        send(x, 110, 0, 4);
        wait_sent();
        wait_cycles(40);
        check(model.waiting[x], "hold behind a freed tag: the model does not mark the session waiting");
        check_status(x, "hold behind a freed tag, every tag busy");
        send(71, 0, 1, 4);
        send(x, 32'(100 + p), 1, round % 4);
        wait_sent();
        wait_cycles(40);
        check_status(x, $sformatf("hold at %0d behind a freed tag", p));
        expect_add(x, 109, 110);
        host_ack_on = 1;
        send(x, 100, 1, 4);
        send_range(x, 109, 110, 1, 0);
        for (int s = 72; s < 71 + entries - used; s++) send(s, 0, 1, 1);
        wait_quiet("hold behind a freed tag");
        expect_check($sformatf("hold at %0d behind a freed tag", p), mark);
      end

      // Digest stash: X holds 101 to 108; then in consecutive cycles Y 10, even
      // in-order messages of three other sessions, X 100 and Y 11
      setup_session(100, 100);
      setup_session(101, 10);
      setup_session(102, 200);
      setup_session(103, 300);
      setup_session(104, 400);
      lose(100, 100);
      send_range(100, 101, 108, 0, 2);
      wait_sent();
      wait_cycles(20);
      send(101, 10, 0, 0);
      send(102, 200, 0, 0);
      send(103, 300, 0, 0);
      send(104, 400, 0, 0);
      send(100, 100, 1, 0);
      send(101, 11, 0, 0);
      wait_quiet("stash case");
      send(101, 10, 1, 12);
      wait_quiet("stash case, duplicate of Y 10");
      check(model.last_outcome == OUT_MATCH, "stash case: the duplicate of Y 10 is not a match in the model");
      check_counters("stash case");
      send(101, 11, 1, 4);
      for (bit [31:0] seq = 100; seq <= 108; seq++) send(100, seq, 1, 1);
      wait_quiet("stash case, other duplicates");
      check_counters("stash case, other duplicates");

      // R3: single and spaced losses, one request per missing number
      setup_session(110, 100);
      mark = dut_requests.size();
      lose(110, 100);
      lose(110, 103);
      lose(110, 106);
      send(110, 101, 0, 3);
      send(110, 102, 0, 3);
      send(110, 104, 0, 3);
      send(110, 105, 0, 3);
      send(110, 107, 0, 3);
      send(110, 108, 0, 3);
      wait_sent();
      wait_cycles(30);
      expect_clear();
      expect_add(110, 100, 100);
      expect_add(110, 103, 103);
      expect_add(110, 106, 106);
      expect_check("R3 spaced losses", mark);
      send(110, 103, 1, 4);
      send(110, 106, 1, 4);
      send(110, 100, 1, 4);
      wait_quiet("R3 spaced losses");
      expect_check("R3 spaced losses", mark);

      setup_session(111, 100);
      setup_session(112, 100);
      mark = dut_requests.size();
      lose(111, 100);
      lose(111, 101);
      send(111, 102, 0, 3);
      for (bit [31:0] seq = 100; seq < 108; seq++) lose(112, seq);
      send(112, 108, 0, 3);
      send(112, 109, 0, 3);
      wait_sent();
      wait_cycles(30);
      expect_clear();
      expect_add(111, 100, 101);
      expect_add(112, 100, 107);
      expect_add(112, 109, 109);
      expect_check("R3 runs", mark);
      send_range(111, 100, 101, 1, 2);
      send_range(112, 100, 107, 1, 2);
      send(112, 109, 1, 2);
      wait_quiet("R3 runs");
      expect_check("R3 runs", mark);

      check_counters("gaps");
      check_events("gaps", 20);
    endtask

    // R4 and R9: bursts beyond the window, a full hold buffer and reuse of
    // hold slots and ring words
    task test_overload();
      int mark;
      bit [31:0] base;

      // R4: bursts beyond the window during the resend round trip, answered
      // out of order
      set_host(5, 60, 1, 100, 600);
      setup_sessions(0, 4, 1);
      burst_limit = 300;
      set_mix(8, 10, 0, 0);
      run_generator(GEN_MIXED, 30000);
      wait_quiet("R4 bursts", 60000);
      burst_limit = 40;
      for (int s = 0; s < 4; s++) begin
        check_status(s, "R4 bursts");
        session_active[s] = 0;
      end
      check_counters("R4 bursts");

      // R4 and R9: the hold buffer filled to the last slot, drained and filled
      // again with other data. The fills find every entry busy. In the second
      // round a requested number is resent while the buffer is full.
      set_host(1, 3, 0);
      for (int s = 8; s <= 40; s++) setup_session(s, 32'(5000 * s));
      for (int round = 0; round < 4; round++) begin
        mark = dut_requests.size();
        for (int s = 8; s < 40; s++) begin
          base = next_seq[s];
          forget(s, base, base + 8);
          lose(s, base);
          if (round == 1 && s == 8) begin
            lose(s, base + 3);
            send_range(s, base + 1, base + 2, 0, 1);
            send_range(s, base + 4, base + 8, 0, 1);
          end else begin
            send_range(s, base + 1, base + 8, 0, 1);
          end
        end
        if (round == 1) begin
          base = next_seq[40];
          lose(40, base);
          send(40, base + 1, 0, 1);
        end
        wait_sent();
        wait_cycles(40);
        check(model.held_total == HOLD_SLOTS, $sformatf("round %0d filled %0d hold slots", round, model.held_total));
        if (round == 1) begin
          send(8, next_seq[8] + 3, 1, 4);
          wait_sent();
          wait_cycles(40);
          check_status(8, "full buffer, resend of a held gap");
        end
        for (int s = 8; s < 40; s++) begin
          wait_request(mark, s, next_seq[s], next_seq[s], "full buffer");
          send(s, next_seq[s], 1, 20);
          wait_sent();
          if (round == 1 && s == 8) begin
            wait_request_count(mark, s, next_seq[s] + 3, next_seq[s] + 3, 2, "full buffer, request again");
            send(s, next_seq[s] + 3, 1, 20);
            wait_sent();
          end
          next_seq[s] += 9;
        end
        if (round == 1) begin
          wait_request(mark, 40, next_seq[40], next_seq[40], "full buffer");
          send(40, next_seq[40], 1, 20);
          next_seq[40] += 2;
        end
        wait_quiet("full buffer");
      end
      check_counters("full buffer");

      // R9: ring words rewritten lap after lap with other data
      setup_session(50, 32'hFFFF_FFA0);
      for (int lap = 0; lap < 12; lap++) begin
        base = next_seq[50];
        forget(50, base, base + 15);
        send_range(50, base, base + 15, 0, 0);
        next_seq[50] = base + 16;
        for (int i = 0; i < 20; i++) begin
          bit [31:0] back;
          back = $urandom_range(17, 1);
          send_dup(50, base + 16 - back, $urandom_range(2), $urandom_range(4) == 0);
        end
        wait_quiet("ring reuse");
      end
      check_counters("ring reuse");
      check_events("overload", 4);

      test_late_free();
    endtask

    // Hold slots freed by the accept, models document section "Findings"
    // The hold buffer is full when one session accepts a number and releases
    // the run held behind it. A message that needs a hold slot follows 0 to 3
    // idle cycles later, a resend of the same session or a message of a second
    // one. The run's slots may not be free yet, so the model takes a hold or a
    // no-slot drop. A drop must be asked for again alone and, once resent,
    // delivered in order.
    task test_late_free();
      int owner;
      int other;
      int first_filler;
      int last_filler;
      int mark;
      int late_mark;
      int late_session;
      int repeats;
      int session_requests;
      bit [31:0] late_seq;
      bit [31:0] e;
      bit [31:0] c;
      bit [38:0] key;
      bit dropped;
      bit held_before;
      string kind;
      string outcome;
      string where;
      owner = 110;
      other = 111;
      first_filler = 64;
      set_host(1, 3, 0);
      setup_session(owner, 32'd90000);
      setup_session(other, 32'd95000);
      for (int variant = 0; variant < 2; variant++) begin
        held_before = 0;
        kind = variant == 0 ? "same" : "other";
        for (int gap = 0; gap <= 3; gap++) begin
          where = $sformatf("late free, %s session, gap %0d", kind, gap);
          e = next_seq[owner];
          c = next_seq[other];

          // Holds and open requests, then the fill
          // In the same-session case owner holds e + 1 and e + 4 and has e and
          // e + 2 to e + 3 requested, and the late message is the resend of
          // e + 3. Otherwise other holds c + 1 with c requested, and the late
          // message is c + 2. Either way a hold asks for nothing, and a drop
          // asks for the late number alone.
          lose(owner, e);
          send(owner, e + 1, 0, 2);
          if (variant == 0) begin
            lose(owner, e + 2);
            lose(owner, e + 3);
            send(owner, e + 4, 0, 2);
            late_session = owner;
            late_seq = e + 3;
          end else begin
            lose(other, c);
            send(other, c + 1, 0, 2);
            late_session = other;
            late_seq = c + 2;
          end
          wait_sent();
          wait_acknowledged(where);
          mark = dut_requests.size();
          fill_hold_buffer(first_filler, last_filler);

          // Accept with its run, and the late message
          late_mark = dut_requests.size();
          send(owner, e, 1, 2);
          send(late_session, late_seq, variant == 0, gap);
          wait_sent();
          wait_cycles(100);
          key = {7'(late_session), late_seq};
          check(model.late_outcome.exists(key), $sformatf("%s: the model did not leave the outcome open", where));
          dropped = model.late_outcome.exists(key) && model.late_outcome[key] == OUT_NO_SLOT;
          if (model.late_outcome.exists(key)) begin
            outcome = dropped ? "no-slot drop" : "held";
            check(model.late_offset[key] == gap + 1,
                  $sformatf("%s: taken %0d cycles after the accept, meant %0d", where, model.late_offset[key],
                            gap + 1));
            $display("%s: %s, taken %0d cycles after the accept", where, outcome, model.late_offset[key]);
          end

          // A slot that a later message could take stays free for it
          check(!(held_before && dropped), $sformatf("%s: dropped, although an earlier arrival was held", where));
          held_before = held_before || !dropped;
          check_status(late_session, where);
          if (variant == 1) check_status(owner, where);

          // Delivery, with the repeated number resent after its request
          if (variant == 0) begin
            send(owner, e + 2, 1, 20);
            if (dropped) send(owner, e + 3, 1, 20);
            next_seq[owner] = e + 5;
          end else begin
            send(other, c, 1, 20);
            if (dropped) send(other, c + 2, 1, 20);
            next_seq[owner] = e + 2;
            next_seq[other] = c + 3;
          end
          wait_sent();
          drain_fillers(mark, first_filler, last_filler, where);
          wait_quiet(where);
          expect_clear();

          repeats = request_count(late_mark, late_session, late_seq, late_seq);
          session_requests = 0;
          for (int i = late_mark; i < dut_requests.size(); i++) begin
            if (dut_requests[i].session == late_session) session_requests++;
          end
          check(repeats == int'(dropped) && session_requests == repeats,
                $sformatf("%s: %0d requests of session %0d, %0d of them for %0d alone, expected %0d", where,
                          session_requests, late_session, repeats, late_seq, int'(dropped)));
          check_delivered(owner, next_seq[owner], where);
          if (variant == 1) check_delivered(other, next_seq[other], where);
          check_counters(where);
        end
      end
    endtask

    // Every row of the message rules, at its edges
    task test_rules();
      int mark;
      beat_t beat;
      set_host(1, 3, 0);
      model.strict_tags = 1;
      setup_session(0, 100);
      setup_session(1, 100);
      setup_session(2, 100);
      setup_session(3, 32'hFFFF_FFFD);
      setup_session(4, 500);
      setup_session(21, 100, 0);

      // Invalid: disabled sessions and lengths out of range
      send(20, 100, 0, 2);
      send(21, 100, 0, 2);
      for (int i = 0; i < 5; i++) begin
        beat = stored_beat(0, 100);
        beat.len = i == 0 ? 7'd0 : i == 1 ? 7'd65 : i == 2 ? 7'd127 : i == 3 ? 7'd66 : 7'd100;
        send_beat(beat, 2);
      end
      beat = stored_beat(0, 100);
      beat.len = 7'd1;
      sent[{7'd0, 32'd100}] = beat;
      send(0, 100, 0, 2);
      beat = stored_beat(0, 101);
      beat.len = 7'd64;
      sent[{7'd0, 32'd101}] = beat;
      send(0, 101, 0, 2);
      wait_quiet("invalid");
      check_status(21, "disabled session");

      // Hold at d = 1 and d = 8, early duplicate, beyond at d = 9 and 32767,
      // far at d = 32768 and 2^31 - 1
      mark = dut_requests.size();
      send(1, 108, 0, 2);
      send(1, 101, 0, 2);
      send(1, 101, 0, 2);
      send(1, 108, 1, 2);
      wait_sent();
      wait_cycles(20);
      check_status(1, "holds and early duplicates");
      send(1, 109, 0, 2);
      send(1, 32'd100 + 32767, 0, 2);
      wait_sent();
      wait_cycles(20);
      check_status(1, "beyond the window");
      send(1, 32'd100 + 32768, 0, 2);
      send(1, 32'd100 + 32'h7FFF_FFFF, 0, 2);
      wait_sent();
      wait_cycles(20);
      expect_clear();
      expect_add(1, 100, 107);
      expect_add(1, 109, 109);
      expect_check("window edges", mark);
      check_events("window edges", 5);
      setup_session(1, 200);

      // Possible duplicates at d = -1 to -16 and stale below
      send_range(2, 100, 131, 0, 0);
      wait_quiet("duplicate history");
      for (int back = 1; back <= 16; back++) send(2, 132 - back, 1, 1);
      send(2, 132 - 17, 1, 1);
      send(2, 131, 0, 1);
      send(2, 132 - 16, 0, 1);
      beat = stored_beat(2, 132 - 16);
      beat.posdup = 1;
      send_beat(corrupted(beat), 1);
      beat = stored_beat(2, 131);
      beat.posdup = 1;
      send_beat(corrupted(beat), 1);
      send(2, 32'd132 + 32'h8000_0000, 1, 1);
      send(2, 32'd132 + 32'h8000_0000, 0, 1);
      wait_quiet("duplicates");
      check_events("duplicates", 8);

      // Possible duplicates whose digest differs from the original's in one
      // bit, for each bit and each length from 4 bytes, against the stash and
      // the ring
      setup_session(5, 1000);
      for (int len = 4; len <= 64; len++) begin
        bit [31:0] seq;
        seq = next_seq[5];
        beat = stored_beat(5, seq);
        beat.len = 7'(len);
        sent[{7'd5, seq}] = beat;
        send(5, seq, 0, 1);
        for (int k = 0; k < 32; k++) send_beat(digest_bit_changed(beat, k), 0);
        send(5, seq, 1, 0);
        next_seq[5]++;
      end
      wait_quiet("one digest bit");
      check_counters("one digest bit");
      check_events("one digest bit", 16);

      // Sequence numbers wrapping at 2^32
      mark = dut_requests.size();
      send(3, 32'hFFFF_FFFD, 0, 2);
      lose(3, 32'hFFFF_FFFE);
      send(3, 32'hFFFF_FFFF, 0, 2);
      send(3, 32'h0, 0, 2);
      send(3, 32'h1, 0, 2);
      wait_sent();
      wait_cycles(20);
      expect_clear();
      expect_add(3, 32'hFFFF_FFFE, 32'hFFFF_FFFE);
      expect_check("wrap", mark);
      check_status(3, "wrap, held");
      send(3, 32'hFFFF_FFFE, 1, 2);
      send(3, 32'h2, 0, 0);
      send(3, 32'hFFFF_FFFF, 1, 0);
      send(3, 32'hFFFF_FFFD, 1, 1);
      send(3, 32'hFFFF_FFF0, 1, 1);
      wait_quiet("wrap");
      check_status(3, "wrap");

      // Set-up with one request presented and one waiting behind it. The
      // presented request completes its handshake, the waiting one is never
      // presented, and the held messages are dropped.
      host_ack_on = 0;
      mark = dut_requests.size();
      lose(4, 500);
      send(4, 501, 0, 2);
      lose(4, 502);
      send(4, 503, 0, 2);
      wait_sent();
      wait_cycles(20);
      check(vif.rr_req && vif.rr_session == 4 && vif.rr_seq == 500, "set-up case: the first request is not presented");
      setup_session(4, 9000);
      wait_cycles(10);
      check(vif.rr_req && vif.rr_session == 4 && vif.rr_seq == 500, "set-up case: the presented request did not hold");
      host_ack_on = 1;
      wait_cycles(40);
      expect_clear();
      expect_add(4, 500, 500);
      expect_check("set-up with requests", mark);
      check_status(4, "set-up with requests");
      send(4, 9001, 0, 2);
      send(4, 9000, 0, 2);
      send(4, 9002, 0, 2);
      send(4, 9000 - 1, 1, 2);
      send(4, 503, 1, 2);
      wait_quiet("set-up with requests");
      expect_add(4, 9000, 9000);
      expect_check("set-up with requests", mark);

      // Set-up while the request in entry k is presented, for k = 1 to 3, with
      // the entries below k left open by other sessions. The presented entry
      // must free on its acknowledge, so the next request takes tag k again.
      // We send nothing more to the presented session before that request, so
      // no advance can free its entry instead.
      for (int k = 0; k <= 3; k++) begin
        host_ack_on = 1;
        request_on_tag(8 + k, 1000, k);
        wait_cycles(10);
        if (k == 3) break;

        host_ack_on = 0;
        request_on_tag(12 + k, 2000, k + 1);
        setup_session(12 + k, 2000);
        check(vif.rr_req && vif.rr_tag == 5'(k + 1),
              $sformatf("set-up of presented entry %0d: the request did not hold", k + 1));
        host_ack_on = 1;
        wait_cycles(10);
        check(!vif.rr_req, $sformatf("set-up of presented entry %0d: the request was not acknowledged", k + 1));
      end
      for (int k = 0; k <= 3; k++) send(8 + k, 1000, 0, 2);
      for (int k = 0; k < 3; k++) send_range(12 + k, 2000, 2001, 0, 2);
      wait_quiet("set-up of a presented entry");

      // Set-up clears the digest history and the held messages
      send_range(0, 102, 110, 0, 0);
      wait_quiet("history before set-up");
      lose(0, 111);
      send(0, 112, 0, 2);
      wait_quiet("held before set-up");
      setup_session(0, 111);
      send(0, 110, 1, 2);
      send(0, 109, 1, 2);
      send(0, 112, 0, 2);
      send(0, 111, 0, 2);
      wait_quiet("after set-up");
      check_status(0, "after set-up");

      check_counters("rules");
      check_events("rules", 16);
    endtask

    // Registers, commands, error responses, counters, events and apb_irq
    task test_apb();
      bit [31:0] value;
      bit [31:0] result0;
      bit [31:0] result1;
      bit error;
      bit [11:0] unused[7];
      set_host(1, 3, 0);
      model.strict_tags = 1;

      // Identification and plain registers
      apb_read_ok(ADDR_ID, value);
      check(value == ID_VALUE, $sformatf("ID reads 0x%08h", value));
      apb_write(ADDR_ID, 32'h1234_5678, error);
      apb_read_ok(ADDR_ID, value);
      check(value == ID_VALUE, "a write changed ID");
      apb_read_ok(ADDR_STATUS, value);
      check(value[3:0] == 4'b0001, $sformatf("STATUS reads 0x%08h after reset", value));
      apb_read_ok(ADDR_IRQ_ENABLE, value);
      check(value[0] == 0, "IRQ_ENABLE is set after reset");
      apb_write_ok(ADDR_IRQ_ENABLE, 32'h1);
      apb_read_ok(ADDR_IRQ_ENABLE, value);
      check(value[0] == 1, "IRQ_ENABLE does not read back 1");
      apb_write_ok(ADDR_IRQ_ENABLE, 32'h0);
      apb_read_ok(ADDR_IRQ_ENABLE, value);
      check(value[0] == 0, "IRQ_ENABLE does not read back 0");
      apb_write_ok(ADDR_CMD_SESSION, 32'h17F);
      apb_read_ok(ADDR_CMD_SESSION, value);
      check(value[8] == 1 && value[6:0] == 7'd127, $sformatf("CMD_SESSION reads 0x%08h after 0x17F", value));
      apb_write_ok(ADDR_CMD_SESSION, 32'h02A);
      apb_read_ok(ADDR_CMD_SESSION, value);
      check(value[8] == 0 && value[6:0] == 7'd42, $sformatf("CMD_SESSION reads 0x%08h after 0x02A", value));
      apb_write_ok(ADDR_CMD_SEQ, 32'hDEAD_BEEF);
      apb_read_ok(ADDR_CMD_SEQ, value);
      check(value == 32'hDEAD_BEEF, $sformatf("CMD_SEQ reads 0x%08h", value));
      apb_write_ok(ADDR_CMD_SEQ, 32'h2152_4110);
      apb_read_ok(ADDR_CMD_SEQ, value);
      check(value == 32'h2152_4110, $sformatf("CMD_SEQ reads 0x%08h", value));

      // Unused addresses read 0 and ignore writes without an error
      unused = '{12'h00C, 12'h01C, 12'h028, 12'h03C, 12'h080, 12'h400, 12'hFFC};
      foreach (unused[i]) begin
        apb_write(unused[i], $urandom(), error);
        check(!error, $sformatf("a write of unused address 0x%03h ended with pslverr", unused[i]));
        apb_read(unused[i], value, error);
        check(!error && value == 0, $sformatf("unused address 0x%03h reads 0x%08h (pslverr %0d)", unused[i], value,
                                              error));
      end

      // Commands
      setup_session(5, 32'h0000_1234);
      check_status(5, "SETUP enabled");
      setup_session(6, 32'h8000_0001, 0);
      check_status(6, "SETUP disabled");
      check_counters("after set-ups");
      command(OP_POP_EVENT, result0, result1);
      check(result1[31] == 0, "POP_EVENT of an empty FIFO is valid");

      // Set-ups that reach the core while a full egress stalls the pipeline,
      // each waiting a different number of cycles for stage I
      setup_session(9, 32'd900);
      for (int round = 0; round < 12; round++) begin
        int s;
        bit enable;
        bit [31:0] seq;
        s = 10 + round % 2;
        enable = (round / 2) % 2 == 0;
        seq = 32'(1000 * s + round);
        sink_pause = 1;
        for (int i = 0; i < 8; i++) begin
          send(9, next_seq[9], 0, 0);
          next_seq[9]++;
        end
        wait_cycles(12);
        apb_write_ok(ADDR_CMD_SESSION, {23'd0, enable, 1'b0, 7'(s)});
        apb_write_ok(ADDR_CMD_SEQ, seq);
        apb_write_ok(ADDR_CMD, OP_SETUP);
        wait_cycles(8 + round);
        sink_pause = 0;
        wait_not_busy(value, 0, "SETUP behind a stall");
        check(!value[2], "STATUS.cmd_error is set after a SETUP behind a stall");
        model.setup(s, seq, enable);
        next_seq[s] = seq;
        check_status(s, $sformatf("SETUP behind a stall, round %0d", round));
        send(s, seq, 0, 2);
        next_seq[s]++;
        wait_quiet("SETUP behind a stall");
      end
      check_counters("set-ups behind a stall");

      // Every event code, popped in order
      send(5, 32'h1234 + 20, 0, 2);
      send(5, 32'h1234 + 40000, 0, 2);
      send(5, 32'h1234 - 1, 0, 2);
      send(6, 7, 0, 2);
      send_range(5, 32'h1234, 32'h1234 + 3, 0, 0);
      send(5, 32'h1234 + 20, 0, 2);
      wait_quiet("events");
      send(5, 32'h1234 + 2, 1, 2);
      send_dup(5, 32'h1234 + 1, 2, 1);
      wait_quiet("events");
      check_events("event codes", 8);
      send_range(5, 32'h1234 + 4, 32'h1234 + 20, 1, 0);
      wait_quiet("events");

      // Write to CMD while busy
      send(5, 32'h1000, 0, 2);
      wait_quiet("stale event");
      apb_write_ok(ADDR_CMD, OP_SNAPSHOT);
      apb_write(ADDR_CMD, OP_POP_EVENT, error);
      check(error, "a write to CMD while busy did not end with pslverr");
      wait_not_busy(value, 0, "SNAPSHOT");
      check_events("busy write", 2);

      // apb_irq follows IRQ_ENABLE and event_pending; the FIFO overflows
      setup_session(7, 1000);
      for (int i = 0; i < 20; i++) send(7, 32'(900 + i), 0, 1);
      wait_quiet("event overflow");
      wait_cycles(40);
      apb_read_ok(ADDR_STATUS, value);
      check(value[3], "STATUS.event_pending is clear with events waiting");
      check(!vif.apb_irq, "apb_irq is high with IRQ_ENABLE clear");
      apb_write_ok(ADDR_IRQ_ENABLE, 32'h1);
      repeat (4) @(posedge vif.pclk);
      check(vif.apb_irq, "apb_irq is low with IRQ_ENABLE set and events waiting");
      check_events("overflow", 17);
      repeat (8) @(posedge vif.pclk);
      apb_read_ok(ADDR_STATUS, value);
      check(!value[3], "STATUS.event_pending is set with the FIFO empty");
      check(!vif.apb_irq, "apb_irq is high with the FIFO empty");
      send(7, 32'd950, 0, 1);
      wait_quiet("one more event");
      wait_cycles(40);
      repeat (4) @(posedge vif.pclk);
      check(vif.apb_irq, "apb_irq does not rise for a new event");
      apb_write_ok(ADDR_IRQ_ENABLE, 32'h0);
      repeat (4) @(posedge vif.pclk);
      check(!vif.apb_irq, "apb_irq stays high after IRQ_ENABLE is cleared");
      check_events("last event", 2);

      // Acknowledges that are ignored and counted
      ack_injection = 1;
      inject_tag = 5'd3;
      inject_ack = 1;
      wait_cycles(6);
      host_ack_on = 0;
      lose(7, 1000);
      send(7, 1001, 0, 2);
      wait_sent();
      wait_cycles(20);
      check(vif.rr_req, "no request presented for the acknowledge test");
      inject_tag = vif.rr_tag ^ 5'd1;
      inject_ack = 1;
      wait_cycles(6);
      check(vif.rr_req, "an acknowledge with another tag completed the request");
      ack_injection = 0;
      host_ack_on = 1;
      send(7, 1000, 1, 20);
      wait_quiet("acknowledges");

      // Counters with every class of drop but the no-slot drop, which the
      // overload run counts
      setup_session(8, 100);
      send_range(8, 100, 103, 0, 0);
      send(8, 105, 0, 1);
      send(8, 105, 0, 1);
      send(8, 104, 0, 1);
      send(8, 103, 1, 1);
      send_dup(8, 102, 1, 1);
      wait_quiet("counter classes");
      check_counters("apb");
      check_events("apb", 4);

      // Core reset: CMD ends with pslverr and core_ready is 0
      @(negedge vif.clk);
      core_reset_assert();
      repeat (6) @(posedge vif.pclk);
      apb_read_ok(ADDR_STATUS, value);
      check(!value[0], "STATUS.core_ready is set with the core in reset");
      apb_write(ADDR_CMD, OP_SNAPSHOT, error);
      check(error, "a write to CMD with the core in reset did not end with pslverr");
      apb_read_ok(ADDR_STATUS, value);
      check(!value[1], "STATUS.busy is set after a refused command");
      @(negedge vif.clk);
      set_rst_n(1);
      wait_core_ready("core reset in the APB run");
      check_counters("after core reset");
      check_status_cleared(8, "after core reset");
    endtask

    // Random APB traffic that changes no core state, results not judged
    task apb_activity();
      bit [31:0] value;
      bit error;
      apb_activity_running = 1;
      while (apb_activity_on && vif.presetn) begin
        case ($urandom_range(4))
          0: apb_read(ADDR_STATUS, value, error);
          1: apb_read(ADDR_COUNTER0 + 12'(4 * $urandom_range(15)), value, error);
          2: apb_write(ADDR_CMD, OP_SNAPSHOT, error);
          3: begin
            apb_write(ADDR_CMD_SESSION, $urandom_range(127), error);
            if (apb_activity_on) apb_write(ADDR_CMD, OP_STATUS, error);
          end
          default: apb_read(ADDR_RESULT1, value, error);
        endcase
        wait_cycles($urandom_range(20));
      end
      apb_activity_running = 0;
    endtask

    // A beat stays on the ingress port through the reset, so it is offered in
    // the first cycle after the reset ends
    task hold_beat_through_reset();
      if (!driven_valid) begin
        driven_beat = fresh_beat($urandom_range(SESSIONS - 1), $urandom());
        driven_valid = 1;
      end
    endtask

    // presetn rises and an ID read starts in the same cycle. The port cannot
    // wait, so the read must give the right value or an error.
    task apb_release_with_access(string where);
      bit [31:0] value;
      bit error;
      check(apb_queue.size() == 0 && apb_phase == 0, "the APB driver is still busy at the end of presetn");
      apb_manual = 1;
      set_presetn(1);
      vif.apb_psel = 1;
      vif.apb_penable = 0;
      vif.apb_pwrite = 0;
      vif.apb_paddr = ADDR_ID;
      @(posedge vif.pclk);
      @(negedge vif.pclk);
      vif.apb_penable = 1;
      @(posedge vif.pclk);
      value = vif.apb_prdata;
      error = vif.apb_pslverr;
      @(negedge vif.pclk);
      vif.apb_psel = 0;
      vif.apb_penable = 0;
      apb_manual = 0;
      check(error || value == ID_VALUE, $sformatf("%s: ID read in the first cycle after presetn gives 0x%08h", where,
                                                  value));
      repeat (4) @(posedge vif.pclk);
    endtask

    task after_core_reset(string where);
      bit [31:0] status;
      wait_core_ready(where);
      wait_not_busy(status, 0, "interrupted");
      wait_quiet(where);
      check_counters(where);
      check_events(where, 1);
      check_status_cleared($urandom_range(31), where);
      setup_sessions(0, 32, 1);
      setup_session(40, 32'h4000_0000);
    endtask

    task after_apb_reset(string where);
      bit [31:0] value;
      wait_not_busy(value, 0, "interrupted");
      check(!value[2], $sformatf("%s: STATUS.cmd_error is set after an APB reset", where));
      apb_read_ok(ADDR_IRQ_ENABLE, value);
      check(!value[0], $sformatf("%s: IRQ_ENABLE survives the APB reset", where));
      check(!vif.apb_irq, $sformatf("%s: apb_irq is high after the APB reset", where));
      check_status(40, where);
    endtask

    // Both resets at their minimum length, alone or together, at a random
    // moment of random traffic and APB activity
    task reset_from_random_state(bit core, bit apb, string where);
      apb_write_ok(ADDR_IRQ_ENABLE, 32'h1);
      set_mix(20, 20, 5, 2);
      sink_ready_percent = $urandom_range(100, 50);
      generator_mode = GEN_MIXED;
      generator_on = 1;
      apb_activity_on = 1;
      fork
        apb_activity();
      join_none
      wait_cycles($urandom_range(1200, 300));
      reset_moment(0.05 + $urandom_range(350) / 1000.0);
      apb_activity_on = 0;
      if (core) begin
        clear_traffic();
        core_reset_assert();
        hold_beat_through_reset();
      end
      if (apb) set_presetn(0);
      fork
        begin
          if (core) begin
            #(RST_N_MIN_NS);
            set_rst_n(1);
          end
        end
        begin
          if (apb) begin
            #(PRESETN_MIN_PCLK * PCLK_NS);
            apb_release_with_access(where);
          end
        end
      join
      while (apb_activity_running) @(posedge vif.clk);
      if (core) after_core_reset(where);
      if (apb) after_apb_reset(where);
      if (!core) begin
        run_generator(GEN_MIXED, 600);
        wait_quiet(where);
        check_counters(where);
      end
    endtask

    task test_resets();
      bit [31:0] value;
      bit error;
      set_host(1, 20, 1, 8, 200);
      setup_sessions(0, 32, 1);
      setup_session(40, 32'h4000_0000);

      // Core reset alone in mid-traffic, long enough to look at from the APB side
      set_mix(20, 20, 5, 2);
      sink_ready_percent = 80;
      generator_mode = GEN_MIXED;
      generator_on = 1;
      wait_cycles(1500);
      #0.31;
      clear_traffic();
      core_reset_assert();
      hold_beat_through_reset();
      repeat (6) @(posedge vif.pclk);
      apb_read_ok(ADDR_STATUS, value);
      check(!value[0], "STATUS.core_ready is set with the core in reset");
      apb_write(ADDR_CMD, OP_STATUS, error);
      check(error, "a write to CMD with the core in reset did not end with pslverr");
      wait_cycles(40);
      @(negedge vif.clk);
      set_rst_n(1);
      after_core_reset("core reset in traffic");
      run_generator(GEN_MIXED, 1500);
      wait_quiet("after core reset");
      check_counters("after core reset");

      // APB reset alone in mid-traffic with a command in flight
      apb_write_ok(ADDR_IRQ_ENABLE, 32'h1);
      generator_on = 1;
      wait_cycles(800);
      apb_write_ok(ADDR_CMD_SESSION, 32'd40);
      apb_write_ok(ADDR_CMD, OP_STATUS);
      reset_moment(0.2);
      set_presetn(0);
      #(2 * PRESETN_MIN_PCLK * PCLK_NS);
      apb_release_with_access("APB reset in traffic");
      after_apb_reset("APB reset in traffic");
      wait_cycles(800);
      wait_quiet("after APB reset");
      check_counters("after APB reset");

      // Minimum lengths from a random start state
      for (int round = 0; round < 9; round++) begin
        case (round % 3)
          0: reset_from_random_state(1, 0, $sformatf("core reset %0d", round));
          1: reset_from_random_state(0, 1, $sformatf("APB reset %0d", round));
          default: reset_from_random_state(1, 1, $sformatf("both resets %0d", round));
        endcase
      end
    endtask

    // A reset in each cycle of a command's transfer between the clocks
    task test_crossing();
      bit [31:0] value;
      bit [31:0] result0;
      bit [31:0] result1;
      bit [31:0] number[8];
      bit stale[8];
      longint start;
      int span;
      int s;
      int t;
      set_host(1, 3, 0);
      for (int i = 0; i < 8; i++) begin
        number[i] = 32'h1000_0000 * i + $urandom_range(65535);
        setup_session(i, number[i]);
        stale[i] = 0;
      end

      // Length of a STATUS command seen from the APB port
      apb_write_ok(ADDR_CMD_SESSION, 32'd0);
      start = cycle;
      apb_write_ok(ADDR_CMD, OP_STATUS);
      wait_not_busy(value, 1, "STATUS");
      span = int'(cycle - start);
      $display("a STATUS command takes about %0d core cycles", span);

      for (int kind = 0; kind < 3; kind++) begin
        for (int k = 0; k <= span + 4; k++) begin
          s = k % 8;
          t = (k + 3) % 8;
          if (stale[s]) begin
            setup_session(s, number[s]);
            stale[s] = 0;
          end
          apb_write_ok(ADDR_CMD_SESSION, 32'(s));
          apb_write_ok(ADDR_CMD, OP_STATUS);
          wait_cycles(k);
          reset_moment(0.05 + 0.04 * (k % 9));
          if (kind != 1) core_reset_assert();
          if (kind != 0) set_presetn(0);
          fork
            begin
              if (kind != 1) begin
                #(RST_N_MIN_NS);
                set_rst_n(1);
              end
            end
            begin
              if (kind != 0) begin
                #(PRESETN_MIN_PCLK * PCLK_NS);
                set_presetn(1);
                repeat (4) @(posedge vif.pclk);
              end
            end
          join
          if (kind != 1) wait_core_ready("crossing");
          wait_not_busy(value, 0, "interrupted STATUS");
          if (kind == 1) begin
            check(!value[2], $sformatf("crossing %0d: STATUS.cmd_error is set after an APB reset", k));
          end else if (kind == 0 && k <= 1) begin
            // The request still has to pass a synchronizer and the pipeline,
            // so the core cannot have finished it yet
            check(value[2], $sformatf("crossing %0d: STATUS.cmd_error is clear after a command cut by a core reset", k));
          end else if (kind == 0 && !value[2]) begin
            // Whether a core reset clears the result of a finished command is
            // left open, so 0 is taken as well
            apb_read_ok(ADDR_RESULT0, result0);
            check(result0 == number[s] || result0 == 0,
                  $sformatf("crossing %0d: a STATUS command that finished before the reset gives %0d, expected %0d", k,
                            result0, number[s]));
          end
          if (kind != 1) begin
            for (int i = 0; i < 8; i++) stale[i] = 1;
          end
          if (stale[t]) begin
            setup_session(t, number[t]);
            stale[t] = 0;
          end
          apb_write_ok(ADDR_CMD_SESSION, 32'(t));
          command(OP_STATUS, result0, result1);
          check(result0 == number[t], $sformatf("crossing %0d kind %0d: STATUS of session %0d gives %0d, expected %0d", k,
                                                kind, t, result0, number[t]));
        end
      end
      check_counters("crossing");
    endtask

    // Entry findings of the models document
    int fill_top[SESSIONS];

    // A session whose listed request never comes is reported as stopped.
    task wait_listed_requests(int mark, expected_request_t list[$], int timeout, string where, output bit seen_all);
      int waited;
      waited = 0;
      forever begin
        seen_all = 1;
        foreach (list[i]) begin
          if (!request_seen(mark, list[i].session, list[i].first, list[i].last)) seen_all = 0;
        end
        if (seen_all || waited >= timeout) break;
        @(posedge vif.clk);
        waited++;
      end
      if (!seen_all) report_stopped(mark, list, where);
    endtask

    // Every entry open, each on its own session, and the hold buffer full
    task fill_behind_open_entries(int mark, string where, output int last);
      wait_sent();
      wait_acknowledged($sformatf("%s, first requests", where));
      check(model.entries_in_state(ENTRY_OPEN) == entries,
            $sformatf("%s: %0d entries open, expected all %0d", where, model.entries_in_state(ENTRY_OPEN), entries));
      fill_hold_buffer(entries, last);
      expect_check($sformatf("%s, buffer full", where), mark);
    endtask

    // Every predicted request presented and acknowledged
    task wait_acknowledged(string where);
      int waited;
      waited = 0;
      while ((model.pending.size() > 0 || host_presenting || vif.rr_req) && waited < 4000) begin
        @(posedge vif.clk);
        waited++;
      end
      check(waited < 4000, $sformatf("%s: requests still outstanding after %0d cycles", where, waited));
    endtask

    // Sessions from first on fill the hold buffer to its last slot. Each loses
    // its number 0 and holds up to eight numbers behind it, so each waits for
    // an entry while every entry is open.
    task fill_hold_buffer(int first, output int last);
      int left;
      left = HOLD_SLOTS - model.held_total;
      last = first - 1;
      while (left > 0) begin
        last++;
        fill_top[last] = left < 8 ? left : 8;
        setup_session(last, 0);
        lose(last, 0);
        send_range(last, 1, fill_top[last], 0, 1);
        left -= fill_top[last];
      end
      wait_sent();
      wait_cycles(40);
      check(model.held_total == HOLD_SLOTS, $sformatf("the fill left %0d hold slots free",
                                                     HOLD_SLOTS - model.held_total));
    endtask

    // Each filler gets a deferred request for its number 0 once an entry
    // frees, and the resend drains it. We free one entry at a time, because
    // the design issues deferred requests one at a time and the model hands
    // out a freed entry at once.
    task drain_fillers(int mark, int first, int last, string where);
      for (int s = first; s <= last; s++) begin
        expect_add(s, 0, 0);
        wait_request(mark, s, 0, 0, where);
        send(s, 0, 1, 20);
        wait_sent();
      end
    endtask

    task check_delivered(int s, bit [31:0] final_seq, string where);
      check(model.expected[s] == final_seq && model.occupancy[s] == '0 && !model.waiting[s],
            $sformatf("%s: session %0d ends at %0d, not %0d", where, s, model.expected[s], final_seq));
      check_status(s, where);
    endtask

    // The design's own state of each session whose listed request never
    // came, read through STATUS
    task report_stopped(int mark, expected_request_t list[$], string where);
      bit [31:0] result0;
      bit [31:0] result1;
      longint quiet;
      quiet = dut_requests.size() > 0 ? cycle - dut_requests[dut_requests.size() - 1].cycle : cycle;
      foreach (list[i]) begin
        if (!request_seen(mark, list[i].session, list[i].first, list[i].last)) begin
          apb_write_ok(ADDR_CMD_SESSION, {24'd0, 1'b0, 7'(list[i].session)});
          command(OP_STATUS, result0, result1);
          check(0, $sformatf("%s: session %0d stops at %0d with waiting %0d, and no request for %0d to %0d in %0d cycles",
                             where, list[i].session, result0, result1[25], list[i].first, list[i].last, quiet));
        end
      end
    endtask

    // M1 and M2 of the models document, section "Findings", at the block's
    // scale: every tag in use, 256 hold slots and a window of 8
    task test_entries();
      int mark;
      int repeat_mark;
      int last_filler;
      int pair;
      int idle;
      bit seen_all;
      bit [31:0] base[SESSIONS];
      bit [31:0] e;
      expected_request_t repeats[$];
      set_host(1, 3, 0);
      model.strict_tags = 1;

      // M1, models document section "Entries that cannot free", with no-slot drops
      // Each session holds E + 2 and has its request for E to E + 1 open on a
      // tag of its own. Fillers take every other hold slot and wait for a tag.
      // The resend of E + 1 arrives first and finds no slot, then E passes, so
      // each session needs E + 1 again while its own entry still covers it.
      // Without the take-over of an open entry no session can ask, and none
      // of the numbers held or waiting is ever delivered.
      for (int s = 0; s < entries; s++) begin
        setup_session(s, 32'(1000 * s + 500));
        base[s] = next_seq[s];
      end
      mark = dut_requests.size();
      expect_clear();
      for (int s = 0; s < entries; s++) begin
        lose(s, base[s]);
        lose(s, base[s] + 1);
        send(s, base[s] + 2, 0, 2);
        expect_add(s, base[s], base[s] + 1);
      end
      fill_behind_open_entries(mark, "M1 no-slot", last_filler);

      repeats.delete();
      repeat_mark = dut_requests.size();
      for (int s = 0; s < entries; s++) begin
        send(s, base[s] + 1, 1, 0);
        repeats.push_back('{s, base[s] + 1, base[s] + 1});
      end
      for (int s = 0; s < entries; s++) send(s, base[s], 1, 0);
      wait_sent();
      wait_listed_requests(repeat_mark, repeats, 2000, "M1 no-slot", seen_all);
      if (!seen_all) return;
      foreach (repeats[i]) expected_list.push_back(repeats[i]);
      for (int s = 0; s < entries; s++) send(s, base[s] + 1, 1, 20);
      drain_fillers(mark, entries, last_filler, "M1 no-slot, fillers");
      wait_quiet("M1 no-slot");
      expect_check("M1 no-slot", mark);
      for (int s = 0; s < entries; s++) check_delivered(s, base[s] + 3, "M1 no-slot");
      for (int s = entries; s <= last_filler; s++) check_delivered(s, 32'(fill_top[s] + 1), "M1 no-slot, fillers");

      // M1 with redo, and two take-overs of one session back to back
      // Sessions below pair hold an open request for E to E + 9, made when
      // E + 9 came first. Its resend comes early and sets redo, so when E
      // passes, E + 1 to E + 9 are due again. Session pair holds E + 1 and
      // E + 3 and has open entries for E and for E + 2. With the buffer full,
      // the resend of E + 2 and the client's E + 4 are dropped back to back,
      // and the second drop must take the entry that the first one left.
      pair = entries - 2;
      for (int s = 0; s <= pair; s++) begin
        setup_session(s, 32'(7000 + 100 * s));
        base[s] = next_seq[s];
      end
      mark = dut_requests.size();
      expect_clear();
      for (int s = 0; s < pair; s++) begin
        for (int q = 0; q <= 8; q++) lose(s, base[s] + q);
        send(s, base[s] + 9, 0, 2);
        expect_add(s, base[s], base[s] + 9);
      end
      lose(pair, base[pair]);
      lose(pair, base[pair] + 2);
      send(pair, base[pair] + 1, 0, 2);
      send(pair, base[pair] + 3, 0, 2);
      expect_add(pair, base[pair], base[pair]);
      expect_add(pair, base[pair] + 2, base[pair] + 2);
      fill_behind_open_entries(mark, "M1 redo", last_filler);

      repeats.delete();
      repeat_mark = dut_requests.size();
      send(pair, base[pair] + 2, 1, 0);
      send(pair, base[pair] + 4, 0, 0);
      repeats.push_back('{pair, base[pair] + 2, base[pair] + 2});
      repeats.push_back('{pair, base[pair] + 4, base[pair] + 4});
      for (int s = 0; s < pair; s++) begin
        send(s, base[s] + 9, 1, 0);
        send(s, base[s], 1, 0);
        repeats.push_back('{s, base[s] + 1, base[s] + 9});
      end
      wait_sent();
      wait_listed_requests(repeat_mark, repeats, 2000, "M1 redo", seen_all);
      if (!seen_all) return;
      foreach (repeats[i]) expected_list.push_back(repeats[i]);
      send(pair, base[pair], 1, 20);
      send(pair, base[pair] + 2, 1, 20);
      send(pair, base[pair] + 4, 1, 20);
      for (int s = 0; s < pair; s++) begin
        send(s, base[s] + 1, 1, 20);
        send_range(s, base[s] + 2, base[s] + 9, 1, 0);
      end
      drain_fillers(mark, entries, last_filler, "M1 redo, fillers");
      wait_quiet("M1 redo");
      expect_check("M1 redo", mark);
      for (int s = 0; s < pair; s++) check_delivered(s, base[s] + 10, "M1 redo");
      check_delivered(pair, base[pair] + 5, "M1 redo");
      for (int s = entries; s <= last_filler; s++) check_delivered(s, 32'(fill_top[s] + 1), "M1 redo, fillers");
      check_events("M1 redo", 16);

      // M2, models document section "An entry acknowledged after it passed"
      // The host holds its acknowledge back while each session's missing
      // number E arrives by itself, so every entry is presented or waiting
      // when its session passes it. Each must free on its acknowledge. Other
      // sessions then ask, and they own no entry to take over, so they get a
      // tag only if the entries freed.
      host_ack_on = 0;
      for (int s = 0; s < 2 * entries; s++) begin
        setup_session(s, 32'(20000 + 10 * s));
        base[s] = next_seq[s];
      end
      mark = dut_requests.size();
      expect_clear();
      for (int s = 0; s < entries; s++) begin
        lose(s, base[s]);
        send(s, base[s] + 1, 0, 2);
        expect_add(s, base[s], base[s]);
      end
      wait_sent();
      wait_cycles(40);
      for (int s = 0; s < entries; s++) send(s, base[s], 0, 2);
      wait_sent();
      wait_cycles(40);
      check(model.entries_in_use() == entries && model.entries_in_state(ENTRY_OPEN) == 0,
            $sformatf("M2: %0d entries in use and %0d open before the acknowledges, expected %0d and 0",
                      model.entries_in_use(), model.entries_in_state(ENTRY_OPEN), entries));
      for (int s = 0; s < entries; s++) check_status(s, "M2, passed before the acknowledge");
      host_ack_on = 1;
      wait_acknowledged("M2 late acknowledges");
      repeat_mark = dut_requests.size();
      repeats.delete();
      for (int s = entries; s < 2 * entries; s++) begin
        lose(s, base[s]);
        send(s, base[s] + 1, 0, 2);
        expect_add(s, base[s], base[s]);
        repeats.push_back('{s, base[s], base[s]});
      end
      wait_sent();
      wait_listed_requests(repeat_mark, repeats, 2000, "M2", seen_all);
      if (!seen_all) return;
      for (int i = 0; i < entries; i++) begin
        check(dut_requests[repeat_mark + i].tag == i,
              $sformatf("M2: request %0d after the late acknowledges has tag %0d, expected %0d", i,
                        dut_requests[repeat_mark + i].tag, i));
      end
      for (int s = entries; s < 2 * entries; s++) send(s, base[s], 1, 2);
      wait_quiet("M2");
      expect_check("M2", mark);
      for (int s = 0; s < 2 * entries; s++) check_delivered(s, base[s] + 2, "M2");

      // M2 with the acknowledge moved cycle by cycle across the advance
      // The lag counts from the cycle that accepts the missing number to the
      // acknowledge, so lag 1 lands with the advance in stage T. The other
      // entries are free, and an entry that stays busy shows as tag 1 on the
      // next request.
      set_host(24, 24, 0);
      setup_session(0, 32'd40000);
      for (int lag = -4; lag <= 11; lag++) begin

        // Request, whose tag shows how the previous lag ended
        mark = dut_requests.size();
        e = next_seq[0];
        lose(0, e);
        send(0, e + 1, 0, 2);
        wait_request(mark, 0, e, e, "M2 acknowledge lag");
        if (dut_requests.size() > mark && lag > -4)
          check(dut_requests[mark].tag == 0,
                $sformatf("M2: after an acknowledge at lag %0d the next request has tag %0d, not 0", lag - 1,
                          dut_requests[mark].tag));
        if (lag == 11) break;

        // A beat queued now is taken idle + 2 cycles later, and the host's
        // acknowledge acts one cycle after host_ack_cycle
        idle = int'(host_ack_cycle - lag - cycle - 1);
        send(0, e, 0, idle);
        wait_sent();
        wait_cycles(40);
        check(last_ack_cycle - ingress_cycle == lag, $sformatf("M2: acknowledge at lag %0d, meant %0d",
                                                               last_ack_cycle - ingress_cycle, lag));
        next_seq[0] = e + 2;
      end
      send(0, next_seq[0], 1, 2);
      wait_quiet("M2 acknowledge lag");
      check_delivered(0, next_seq[0] + 2, "M2 acknowledge lag");

      check_counters("entries");
    endtask

    task run();
      for (int s = 0; s < SESSIONS; s++) begin
        session_active[s] = 0;
        next_seq[s] = '0;
      end
      driven_beat = '{7'd0, 32'd0, 7'd0, 512'd0, 1'b0};
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      void'($urandom(seed));

      // Power-on reset, both domains
      #0.3;
      set_rst_n(0);
      set_presetn(0);
      #(RST_N_MIN_NS * 2.0);
      @(negedge vif.clk);
      set_rst_n(1);
      @(negedge vif.pclk);
      set_presetn(1);
      repeat (4) @(posedge vif.pclk);
      sink_ready_percent = 100;
      wait_core_ready("power-on");
      discover_entries();

      case (test_name)
        "workload": test_workload();
        "traffic": test_traffic();
        "forwarding": test_forwarding();
        "gaps": test_gaps();
        "overload": test_overload();
        "rules": test_rules();
        "apb": test_apb();
        "resets": test_resets();
        "crossing": test_crossing();
        "entries": test_entries();
        default: check(0, $sformatf("unknown test %s", test_name));
      endcase

      $display("FIGURE cycles %0d", cycle);
      if (total_errors() == 0) begin
        $display("test %s: %0d beats in, %0d out, %0d requests", test_name, ingress_count, egress_count,
                 dut_requests.size());
        $display("BENCH PASS");
      end else begin
        $display("test %s: %0d errors", test_name, total_errors());
        $display("BENCH FAIL");
      end
    endtask

    function new(virtual isv_port_if ports);
      vif = ports;
      model = new(MAX_ENTRIES);
      rst_n_level = new();
      presetn_level = new();
    endfunction

  endclass

endpackage
