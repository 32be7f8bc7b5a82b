`timescale 1ns/1ps
`include "tnc_defines.vh"

module plumet_tnc_tb;

  localparam int TAPS = `TNC_TAPS;
  localparam int BRANCHES = 4;
  localparam int SLOT = 15;
  localparam int MAIN_LATENCY = 8;
  localparam int LATENCY_LIMIT = 20;
  localparam int RING_LATENCY = 8;
  localparam int RESTART_MARGIN = 32;
  localparam int D_MIN = 5;
  localparam int D_MAX = 500;
  localparam int RESET_CYCLES = 20;
  localparam logic [5:0] NODE_ID = 6'd1;
  localparam logic [31:0] ID_VALUE = 32'h544E_4301;
  localparam logic [31:0] READ_FILLER = 32'h5A5A_A5A5;
  localparam logic [31:0] PROBE_WORD = 32'h1234_5678;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_RUN = 8'h01;
  localparam logic [7:0] ADDRESS_STATE = 8'h02;
  localparam logic [7:0] ADDRESS_STICKY = 8'h03;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_DELAY = 8'h10;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h14;
  localparam logic [7:0] ADDRESS_TAP = 8'h40;
  localparam logic [7:0] ADDRESS_UNUSED = 8'h3C;

  localparam logic [31:0] CONFIG_FIELDS = 32'h00FF_0103;
  localparam logic [31:0] DELAY_FIELDS = 32'h00FF_01FF;
  localparam logic [31:0] STATE_FIELDS = 32'h0000_0FFF;

  typedef logic [31:0] word_list_t[$];
  typedef string token_list_t[$];

  typedef struct {
    longint cycle;
    bit expected;
    bit compare;
    int index;
    logic [31:0] value;
    int restart_window;
  } rx_record_t;

  // ports
  logic clk_dsp = 1'b0;
  logic clk_ring = 1'b0;
  logic [BRANCHES-1:0] clk_aux = '0;
  logic rst_n = 1'b1;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_frame;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  wire [13:0] scan_out;
  logic [31:0] aux_data [BRANCHES] = '{default: 32'h0};
  logic aux_valid [BRANCHES] = '{default: 1'b0};
  logic [31:0] rx_data [BRANCHES] = '{default: 32'h0};
  logic rx_valid [BRANCHES] = '{default: 1'b0};
  wire [31:0] cor_data [BRANCHES];
  wire cor_valid [BRANCHES];

  plumet_tnc dut (
    .clk_dsp(clk_dsp),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_aux0(clk_aux[0]),
    .clk_aux1(clk_aux[1]),
    .clk_aux2(clk_aux[2]),
    .clk_aux3(clk_aux[3]),
    .aux0_data(aux_data[0]),
    .aux1_data(aux_data[1]),
    .aux2_data(aux_data[2]),
    .aux3_data(aux_data[3]),
    .aux0_valid(aux_valid[0]),
    .aux1_valid(aux_valid[1]),
    .aux2_valid(aux_valid[2]),
    .aux3_valid(aux_valid[3]),
    .rx0_data(rx_data[0]),
    .rx1_data(rx_data[1]),
    .rx2_data(rx_data[2]),
    .rx3_data(rx_data[3]),
    .rx0_valid(rx_valid[0]),
    .rx1_valid(rx_valid[1]),
    .rx2_valid(rx_valid[2]),
    .rx3_valid(rx_valid[3]),
    .cor0_data(cor_data[0]),
    .cor1_data(cor_data[1]),
    .cor2_data(cor_data[2]),
    .cor3_data(cor_data[3]),
    .cor0_valid(cor_valid[0]),
    .cor1_valid(cor_valid[1]),
    .cor2_valid(cor_valid[2]),
    .cor3_valid(cor_valid[3])
  );

  // error accounting
  int errors = 0;
  int errors_shown = 60;
  int checked_samples = 0;
  int ring_frames = 0;
  string current_command = "start";
  bit trace = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR %0.3f ns [%s]: %s", $realtime, current_command, message);
    if (errors == errors_shown)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic string part_text(logic [31:0] word);
    return $sformatf("%08h (I %0d, Q %0d)", word, $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  // clock settings
  real period_ns = 8.68;
  longint dsp_half_ps = 4340;
  longint dsp_period_ps = 8680;
  bit clocks_started = 1'b0;
  longint aux_period_ps [BRANCHES] = '{32550, 32550, 32550, 32550};
  longint aux_phase_ps [BRANCHES] = '{1250, 9870, 17330, 26010};
  bit aux_halted [BRANCHES] = '{default: 1'b0};
  int aux_edges_left [BRANCHES] = '{default: 0};
  longint ring_period_ps = 40000;
  longint ring_phase_ps = 3300;
  bit ring_halted = 1'b0;

  function automatic longint next_rise_ps(longint period, longint phase);
    longint now;
    longint offset;
    now = now_ps();
    offset = phase % period;
    if (now < offset)
      return offset;
    return offset + ((now - offset) / period + 1) * period;
  endfunction

  // clk_dsp
  initial begin
    wait (clocks_started);
    forever begin
      #(dsp_half_ps * 1ps);
      clk_dsp = 1'b1;
      #(dsp_half_ps * 1ps);
      clk_dsp = 1'b0;
    end
  end

  // clk_aux0 to clk_aux3, each on its own phase
  for (genvar b = 0; b < BRANCHES; b++) begin : aux_clock
    initial begin
      longint rise;
      wait (clocks_started);
      forever begin
        rise = next_rise_ps(aux_period_ps[b], aux_phase_ps[b]);
        #((rise - now_ps()) * 1ps);
        if (aux_halted[b]) begin
          wait (!aux_halted[b]);
        end else begin
          clk_aux[b] = 1'b1;
          #((aux_period_ps[b] / 2) * 1ps);
          clk_aux[b] = 1'b0;
          if (aux_edges_left[b] > 0) begin
            aux_edges_left[b]--;
            if (aux_edges_left[b] == 0)
              aux_halted[b] = 1'b1;
          end
        end
      end
    end
  end

  // clk_ring
  initial begin
    longint rise;
    wait (clocks_started);
    forever begin
      rise = next_rise_ps(ring_period_ps, ring_phase_ps);
      #((rise - now_ps()) * 1ps);
      if (ring_halted) begin
        wait (!ring_halted);
      end else begin
        clk_ring = 1'b1;
        #((ring_period_ps / 2) * 1ps);
        clk_ring = 1'b0;
      end
    end
  end

  // cycle counters; a value driven or seen after edge c is captured at edge c + 1
  longint dsp_cycle = 0;
  longint ring_cycle = 0;
  always @(posedge clk_dsp) dsp_cycle <= dsp_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // time of edge dsp_cycle and of edge ring_cycle
  longint dsp_edge_ps = 0;
  longint ring_edge_ps = 0;
  always @(posedge clk_dsp) dsp_edge_ps <= now_ps();
  always @(posedge clk_ring) ring_edge_ps <= now_ps();

  function automatic longint dsp_edge_time(longint index);
    return dsp_edge_ps + (index - dsp_cycle) * dsp_period_ps;
  endfunction

  function automatic longint ring_edge_time(longint index);
    return ring_edge_ps + (index - ring_cycle) * ring_period_ps;
  endfunction

  // first clk_dsp edge after time t; clk_dsp never pauses, so past and future edges follow its period
  function automatic longint dsp_edge_after(longint t);
    longint offset;
    offset = t - dsp_edge_ps;
    if (offset >= 0)
      return dsp_cycle + offset / dsp_period_ps + 1;
    return dsp_cycle - (-offset - 1) / dsp_period_ps;
  endfunction

  task automatic dsp_step();
    @(posedge clk_dsp);
    #1;
  endtask

  task automatic ring_step();
    @(posedge clk_ring);
    #1;
  endtask

  // bench view of each branch
  bit reset_seen = 1'b0;
  bit [BRANCHES-1:0] run_request = '0;
  bit running_view [BRANCHES] = '{default: 1'b0};
  bit stopped_view [BRANCHES] = '{default: 1'b1};
  bit wake_pending [BRANCHES] = '{default: 1'b0};
  int sample_index [BRANCHES] = '{default: 0};
  int wake_delay [BRANCHES] = '{default: D_MIN};
  int lead_cycles [BRANCHES] = '{default: 0};
  int aux_late_cycles [BRANCHES] = '{default: -1};
  bit skip_compare [BRANCHES] = '{default: 1'b0};
  bit restart_marked [BRANCHES] = '{default: 1'b0};
  bit probe_armed = 1'b0;
  bit first_armed = 1'b0;
  longint first_capture = -1;

  // case data
  word_list_t rx_words [BRANCHES];
  word_list_t aux_words [BRANCHES];
  word_list_t cor_words [BRANCHES];
  word_list_t tap_words [BRANCHES];
  int rx_position [BRANCHES] = '{default: 0};
  int aux_position [BRANCHES] = '{default: 0};
  int cor_position [BRANCHES] = '{default: 0};
  int tap_position [BRANCHES] = '{default: 0};

  localparam int RX_FILE = 0;
  localparam int AUX_FILE = 1;
  localparam int COR_FILE = 2;
  localparam int TAP_FILE = 3;

  function automatic logic [31:0] next_word(input int kind, input int b);
    int size;
    int position;
    string name;
    case (kind)
      RX_FILE: begin size = rx_words[b].size(); position = rx_position[b]++; name = "rx"; end
      AUX_FILE: begin size = aux_words[b].size(); position = aux_position[b]++; name = "aux"; end
      COR_FILE: begin size = cor_words[b].size(); position = cor_position[b]++; name = "cor"; end
      default: begin size = tap_words[b].size(); position = tap_position[b]++; name = "taps"; end
    endcase
    if (position >= size) begin
      fail($sformatf("%s_b%0d.hex has only %0d words", name, b, size));
      return 32'h0;
    end
    case (kind)
      RX_FILE: return rx_words[b][position];
      AUX_FILE: return aux_words[b][position];
      COR_FILE: return cor_words[b][position];
      default: return tap_words[b][position];
    endcase
  endfunction

  // streams, one per branch
  bit stream_active [BRANCHES] = '{default: 1'b0};
  bit stream_abort [BRANCHES] = '{default: 1'b0};
  bit rx_go [BRANCHES] = '{default: 1'b0};
  bit aux_go [BRANCHES] = '{default: 1'b0};
  bit aux_probe [BRANCHES] = '{default: 1'b0};
  int stream_count [BRANCHES] = '{default: 0};
  longint stream_first_cycle [BRANCHES] = '{default: 0};
  longint stream_first_ps [BRANCHES] = '{default: 0};
  int stream_lead [BRANCHES] = '{default: 0};
  bit stream_compare [BRANCHES] = '{default: 1'b1};
  bit stream_restart [BRANCHES] = '{default: 1'b0};
  int rx_end [BRANCHES] = '{default: 0};
  int aux_end [BRANCHES] = '{default: 0};
  int cor_end [BRANCHES] = '{default: 0};

  // outstanding rx samples and stream results
  rx_record_t pending [BRANCHES][$];
  int stream_expected [BRANCHES] = '{default: 0};
  int stream_received [BRANCHES] = '{default: 0};
  int stream_mismatches [BRANCHES] = '{default: 0};
  int stream_latency_max [BRANCHES] = '{default: 0};
  int stream_latency_errors [BRANCHES] = '{default: 0};
  longint stream_first_cor [BRANCHES] = '{default: 0};
  longint stream_last_cor [BRANCHES] = '{default: 0};
  longint aux_offset_min_ps [BRANCHES] = '{default: 0};
  longint aux_offset_max_ps [BRANCHES] = '{default: 0};
  int restart_last_bad [BRANCHES] = '{default: -1};
  int branch_compared [BRANCHES] = '{default: 0};
  int branch_restarts [BRANCHES] = '{default: 0};
  int branch_excess [BRANCHES] = '{default: 0};
  int window_differences [BRANCHES] = '{default: 0};
  longint last_cor_cycle [BRANCHES] = '{default: 0};
  longint traffic_end = 0;
  int restart_excess = -1;
  int last_latency = -1;
  real last_cycles_per_sample = -1.0;
  bit stream_measured [BRANCHES] = '{default: 1'b0};

  function automatic bit cor_outstanding(int b);
    foreach (pending[b][i])
      if (pending[b][i].expected)
        return 1'b1;
    return 1'b0;
  endfunction

  // corrected samples, at the middle of each clk_dsp cycle
  logic [31:0] cor_held [BRANCHES] = '{default: 32'h0};
  longint cor_zero_cycle [BRANCHES] = '{default: -1};

  for (genvar b = 0; b < BRANCHES; b++) begin : cor_monitor
    always @(negedge clk_dsp) begin
      longint capture;
      int latency;
      rx_record_t record;
      capture = dsp_cycle + 1;
      if (reset_seen) begin
        if ($isunknown(cor_valid[b]))
          fail($sformatf("cor%0d_valid is unknown", b));
        if ($isunknown(cor_data[b]))
          fail($sformatf("cor%0d_data %08h is unknown", b, cor_data[b]));
        if (!rst_n && (cor_valid[b] !== 1'b0 || cor_data[b] !== 32'h0))
          fail($sformatf("cor%0d_valid %b cor%0d_data %08h while rst_n is low", b, cor_valid[b], b, cor_data[b]));

        // rx samples whose time is past
        while (pending[b].size() > 0 && capture - pending[b][0].cycle > LATENCY_LIMIT) begin
          if (pending[b][0].expected)
            fail($sformatf("branch %0d: no cor%0d_valid within %0d cycles of rx sample %0d (rx cycle %0d)",
                           b, b, LATENCY_LIMIT, pending[b][0].index, pending[b][0].cycle));
          void'(pending[b].pop_front());
        end
        while (pending[b].size() > 0 && !pending[b][0].expected && capture - pending[b][0].cycle >= MAIN_LATENCY)
          void'(pending[b].pop_front());

        if (cor_valid[b] === 1'b1) begin
          if (pending[b].size() == 0 || !pending[b][0].expected) begin
            fail($sformatf("cor%0d_valid at cycle %0d with no accepted rx sample outstanding (branch %s)",
                           b, capture, running_view[b] ? string'("running") : string'("not running")));
          end else begin
            record = pending[b].pop_front();
            latency = int'(capture - record.cycle);
            if (latency != MAIN_LATENCY) begin
              stream_latency_errors[b]++;
              if (stream_latency_errors[b] <= 5)
                fail($sformatf("branch %0d sample %0d: rx to cor latency %0d cycles, specified %0d",
                               b, record.index, latency, MAIN_LATENCY));
            end
            if (latency > stream_latency_max[b])
              stream_latency_max[b] = latency;
            if (stream_received[b] == 0)
              stream_first_cor[b] = capture;
            stream_last_cor[b] = capture;
            stream_received[b]++;
            if (record.compare) begin
              checked_samples++;
              branch_compared[b]++;
              if (cor_data[b] !== record.value) begin
                if (record.index < record.restart_window) begin
                  window_differences[b]++;
                  if (record.index > restart_last_bad[b])
                    restart_last_bad[b] = record.index;
                end else begin
                  stream_mismatches[b]++;
                  if (stream_mismatches[b] <= 8)
                    fail($sformatf("cor%0d_data sample %0d: expected %s, seen %s", b, record.index,
                                   part_text(record.value), part_text(cor_data[b])));
                end
              end
            end
          end
          cor_held[b] = cor_data[b];
          last_cor_cycle[b] = capture;
          if (capture > traffic_end)
            traffic_end = capture;
        end else if (cor_data[b] !== cor_held[b]) begin
          if (cor_data[b] === 32'h0 && (!rst_n || !running_view[b])) begin
            cor_held[b] = 32'h0;
            cor_zero_cycle[b] = capture;
          end else begin
            fail($sformatf("cor%0d_data changed from %08h to %08h without cor%0d_valid", b, cor_held[b], cor_data[b], b));
          end
        end
      end
    end
  end

  // rx samples of one branch on clk_dsp
  for (genvar b = 0; b < BRANCHES; b++) begin : rx_driver
    initial begin
      rx_record_t record;
      forever begin
        wait (rx_go[b]);
        for (int k = 0; k < stream_count[b] && !stream_abort[b]; k++) begin
          while (dsp_cycle + 1 < stream_first_cycle[b] + longint'(SLOT) * k && !stream_abort[b])
            dsp_step();
          if (stream_abort[b])
            break;
          if (!running_view[b] && stream_expected[b] > 0)
            fail($sformatf("branch %0d stopped while its stream runs", b));
          record.cycle = dsp_cycle + 1;
          record.expected = running_view[b];
          record.compare = running_view[b] && stream_compare[b];
          record.index = sample_index[b];
          record.restart_window = stream_restart[b] ? wake_delay[b] + RESTART_MARGIN : -1;
          rx_valid[b] = 1'b1;
          rx_data[b] = next_word(RX_FILE, b);
          record.value = next_word(COR_FILE, b);
          if (record.expected) begin
            stream_expected[b]++;
            sample_index[b]++;
          end
          pending[b].push_back(record);
          dsp_step();
          rx_valid[b] = 1'b0;
          rx_data[b] = $urandom;
        end
        rx_valid[b] = 1'b0;
        rx_go[b] = 1'b0;
      end
    end
  end

  // aux samples of one branch on its own clk_aux
  for (genvar b = 0; b < BRANCHES; b++) begin : aux_driver
    initial begin
      longint edge_ps;
      longint next_ps;
      longint due_ps;
      longint offset_ps;
      int sent;
      forever begin
        wait (aux_go[b]);
        sent = 0;
        while (sent < stream_count[b] && !stream_abort[b]) begin
          @(posedge clk_aux[b]);
          edge_ps = now_ps();
          #1;
          if (stream_abort[b])
            break;
          next_ps = edge_ps + aux_period_ps[b];
          due_ps = stream_first_ps[b] + (longint'(SLOT) * sent - stream_lead[b]) * dsp_period_ps;
          // a lead takes the first edge at or after the due time, a lag the last edge at or before it
          if (stream_lead[b] >= 0 ? due_ps <= next_ps : due_ps < next_ps + aux_period_ps[b]) begin
            offset_ps = due_ps + stream_lead[b] * dsp_period_ps - next_ps;
            if (sent == 0 || offset_ps < aux_offset_min_ps[b])
              aux_offset_min_ps[b] = offset_ps;
            if (sent == 0 || offset_ps > aux_offset_max_ps[b])
              aux_offset_max_ps[b] = offset_ps;
            aux_valid[b] = 1'b1;
            aux_data[b] = next_word(AUX_FILE, b);
            sent++;
          end else begin
            aux_valid[b] = 1'b0;
            aux_data[b] = $urandom;
          end
        end
        if (!stream_abort[b]) begin
          @(posedge clk_aux[b]);
          #1;
        end
        aux_valid[b] = 1'b0;
        aux_go[b] = 1'b0;
      end
    end

    // one word in the first clk_aux cycle after rst_n rises
    initial begin
      forever begin
        wait (aux_probe[b]);
        aux_valid[b] = 1'b1;
        aux_data[b] = PROBE_WORD;
        @(posedge clk_aux[b]);
        #1;
        aux_valid[b] = 1'b0;
        aux_probe[b] = 1'b0;
      end
    end
  end

  // end of one branch's stream
  for (genvar b = 0; b < BRANCHES; b++) begin : stream_end
    initial begin
      int excess;
      forever begin
        wait (stream_active[b]);
        wait (!rx_go[b] && !aux_go[b]);
        while (cor_outstanding(b) && !stream_abort[b])
          dsp_step();
        if (!stream_abort[b]) begin
          if (stream_received[b] != stream_expected[b])
            fail($sformatf("branch %0d: %0d cor samples for %0d accepted rx samples", b, stream_received[b], stream_expected[b]));
          if (stream_mismatches[b] > 0)
            fail($sformatf("branch %0d: %0d of %0d cor samples differ from cor_b%0d.hex", b, stream_mismatches[b],
                           stream_received[b], b));
          if (stream_lead[b] >= -SLOT && stream_lead[b] <= SLOT
              && (aux_offset_min_ps[b] < -SLOT * dsp_period_ps || aux_offset_max_ps[b] > SLOT * dsp_period_ps))
            fail($sformatf("bench placed aux samples of branch %0d outside the arrival window", b));
          if (stream_restart[b]) begin
            excess = restart_last_bad[b] + 1 - wake_delay[b];
            if (excess < 0)
              excess = 0;
            $display("NOTE branch %0d restart: last differing sample %0d, integer delay %0d, excess %0d",
                     b, restart_last_bad[b], wake_delay[b], excess);
            if (excess > restart_excess)
              restart_excess = excess;
            branch_restarts[b]++;
            if (excess > branch_excess[b])
              branch_excess[b] = excess;
          end
          stream_measured[b] = 1'b1;
        end
        stream_active[b] = 1'b0;
      end
    end
  end

  task automatic launch(input int counts [BRANCHES], input longint at = -1);
    longint first_cycle;
    int lead_most;
    lead_most = 0;
    for (int b = 0; b < BRANCHES; b++) begin
      if (counts[b] > 0 && stream_active[b])
        fatal($sformatf("branch %0d is still streaming", b));
      if (counts[b] > 0 && !running_view[b])
        $display("NOTE branch %0d is not running: its %0d rx samples must be dropped", b, counts[b]);
      if (counts[b] > 0 && aux_halted[b])
        fatal($sformatf("stream on branch %0d while clk_aux%0d is halted", b, b));
      if (counts[b] > 0 && lead_cycles[b] > lead_most)
        lead_most = lead_cycles[b];
    end
    dsp_step();
    first_cycle = dsp_cycle + 1 + 40 + lead_most;
    if (at >= 0) begin
      if (at < dsp_cycle + 1 + SLOT + lead_most)
        fatal($sformatf("bench: stream placed at cycle %0d, too close to cycle %0d for its aux lead", at, dsp_cycle));
      first_cycle = at;
    end
    for (int b = 0; b < BRANCHES; b++) begin
      if (counts[b] > 0) begin
        stream_count[b] = counts[b];
        stream_first_cycle[b] = first_cycle;
        stream_first_ps[b] = now_ps() - 1000 + (first_cycle - dsp_cycle) * dsp_period_ps;
        stream_lead[b] = lead_cycles[b];
        stream_compare[b] = !skip_compare[b];
        stream_restart[b] = restart_marked[b];
        skip_compare[b] = 1'b0;
        restart_marked[b] = 1'b0;
        rx_end[b] = rx_position[b] + counts[b];
        aux_end[b] = aux_position[b] + counts[b];
        cor_end[b] = cor_position[b] + counts[b];
        stream_expected[b] = 0;
        stream_received[b] = 0;
        stream_mismatches[b] = 0;
        stream_latency_max[b] = 0;
        stream_latency_errors[b] = 0;
        restart_last_bad[b] = -1;
        stream_measured[b] = 1'b0;
        stream_abort[b] = 1'b0;
        stream_active[b] = 1'b1;
        rx_go[b] = 1'b1;
        aux_go[b] = 1'b1;
      end
    end
  endtask

  task automatic join_streams(input bit [BRANCHES-1:0] mask);
    longint deadline;
    bit busy;
    int worst_latency;
    real worst_cps;
    real cps;
    deadline = dsp_cycle;
    for (int b = 0; b < BRANCHES; b++)
      if (mask[b] && stream_active[b] && stream_first_cycle[b] + longint'(SLOT) * stream_count[b] > deadline)
        deadline = stream_first_cycle[b] + longint'(SLOT) * stream_count[b];
    deadline += LATENCY_LIMIT + 250;
    do begin
      busy = 1'b0;
      for (int b = 0; b < BRANCHES; b++)
        if (mask[b] && stream_active[b])
          busy = 1'b1;
      if (busy) begin
        if (dsp_cycle > deadline)
          fatal($sformatf("streams of branches %h have not ended by cycle %0d", mask, deadline));
        dsp_step();
      end
    end while (busy);

    worst_latency = -1;
    worst_cps = -1.0;
    for (int b = 0; b < BRANCHES; b++) begin
      if (mask[b] && stream_measured[b]) begin
        stream_measured[b] = 1'b0;
        if (stream_lead[b] != 0 || lead_cycles[b] != 0)
          $display("NOTE branch %0d aux samples %.2f to %.2f cycles ahead of their rx samples (lead %0d)", b,
                   real'(aux_offset_min_ps[b]) / real'(dsp_period_ps), real'(aux_offset_max_ps[b]) / real'(dsp_period_ps),
                   stream_lead[b]);
        if (stream_received[b] > 0 && stream_latency_max[b] > worst_latency)
          worst_latency = stream_latency_max[b];
        if (stream_received[b] > 1) begin
          cps = real'(stream_last_cor[b] - stream_first_cor[b]) / real'(stream_received[b] - 1);
          if (cps > worst_cps)
            worst_cps = cps;
        end
      end
    end
    if (worst_latency >= 0) begin
      last_latency = worst_latency;
      last_cycles_per_sample = worst_cps;
    end
  endtask

  task automatic stream(input int counts [BRANCHES]);
    bit [BRANCHES-1:0] mask;
    mask = '0;
    for (int b = 0; b < BRANCHES; b++)
      mask[b] = counts[b] > 0;
    launch(counts);
    join_streams(mask);
  endtask

  // ring: ring_out is ring_in delayed by 8 clk_ring cycles, but for frames this node serves
  logic [8:0] ring_history [16] = '{default: 9'h0};
  longint ring_valid_from = 0;
  int ring_position = -1;
  bit ring_served = 1'b0;
  bit ring_served_write = 1'b0;

  always @(negedge rst_n) ring_valid_from = ring_cycle + 1;

  always @(negedge clk_ring) begin
    longint capture;
    longint source;
    logic [8:0] expected;
    logic [8:0] seen;
    capture = ring_cycle + 1;
    seen = {ring_out_frame, ring_out};
    if (!rst_n) begin
      ring_valid_from = capture + 1;
      if (reset_seen && seen !== 9'h0)
        fail($sformatf("ring_out_frame %b ring_out %02h while rst_n is low", ring_out_frame, ring_out));
    end
    ring_history[capture % 16] = {ring_in_frame, ring_in};
    if (reset_seen && rst_n) begin
      source = capture - RING_LATENCY;
      expected = source >= ring_valid_from ? ring_history[source % 16] : 9'h0;
      if (expected[8])
        ring_position = 0;
      else if (ring_position >= 0 && ring_position < 5)
        ring_position++;
      else
        ring_position = -1;
      if ($isunknown(seen)) begin
        fail($sformatf("ring_out_frame %b ring_out %02h unknown", ring_out_frame, ring_out));
      end else if (ring_position == 0 && expected[5:0] == NODE_ID && !expected[6]) begin
        ring_served = seen == (expected | 9'h040);
        ring_served_write = expected[7];
        if (seen !== expected && !ring_served)
          fail($sformatf("ring_out byte 0 %02h (frame %b) at ring cycle %0d, ring_in 8 cycles before was %02h (frame %b)",
                         seen[7:0], seen[8], capture, expected[7:0], expected[8]));
      end else if (ring_position >= 2 && ring_served && !ring_served_write) begin
        if (seen[8] !== 1'b0)
          fail("ring_out_frame high inside a returning read frame");
      end else if (seen !== expected) begin
        fail($sformatf("ring_out %02h (frame %b) at ring cycle %0d, ring_in 8 cycles before was %02h (frame %b)",
                       seen[7:0], seen[8], capture, expected[7:0], expected[8]));
      end
      if (ring_position == 0 && !(expected[5:0] == NODE_ID && !expected[6]))
        ring_served = 1'b0;
    end
  end

  // ring master: one frame out, the same frame back 8 cycles later
  longint ring_free_from = 0;
  longint read_window_begin_ps = 0;
  longint read_window_end_ps = 0;

  // A frame given at starts on that clk_ring edge. A read returns its register from one clk_dsp cycle between
  // the arrival of byte 1 and the departure of byte 2, whose times are kept for the caller.
  task automatic ring_frame(input logic [47:0] frame_out, output logic [47:0] frame_back, output bit returned,
                            input longint at = 0);
    longint start;
    longint capture;
    int position;
    ring_step();
    if (first_armed) begin
      first_armed = 1'b0;
      if (ring_cycle + 1 > first_capture)
        fail($sformatf("bench missed the first clk_ring cycle after reset (edge %0d, now %0d)", first_capture, ring_cycle + 1));
      while (ring_cycle + 1 < first_capture)
        ring_step();
    end
    while (ring_cycle + 1 < ring_free_from || ring_cycle + 1 < at)
      ring_step();
    start = ring_cycle + 1;
    if (at > 0 && start != at)
      fail($sformatf("bench: frame placed at clk_ring edge %0d starts at %0d", at, start));
    for (int k = 0; k < 6; k++) begin
      ring_in_frame = k == 0;
      ring_in = frame_out[47 - 8 * k -: 8];
      ring_step();
      if (k == 1)
        read_window_begin_ps = ring_edge_ps;
    end
    ring_in_frame = 1'b0;
    ring_in = 8'h00;
    ring_free_from = start + 8;
    ring_frames++;
    returned = 1'b0;
    frame_back = '0;
    forever begin
      @(negedge clk_ring);
      capture = ring_cycle + 1;
      position = int'(capture - start - RING_LATENCY);
      if (position == 2)
        read_window_end_ps = ring_edge_ps;
      if (position == 0)
        returned = ring_out_frame === 1'b1;
      if (position >= 0 && position < 6)
        frame_back[47 - 8 * position -: 8] = ring_out;
      if (position == 5)
        break;
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, input longint at = 0);
    logic [47:0] frame_out;
    logic [47:0] frame_back;
    logic [7:0] done_byte;
    string kind;
    bit returned;
    int attempts;
    frame_out = {write, 1'b0, NODE_ID, address, write ? data : READ_FILLER};
    done_byte = {write, 1'b1, NODE_ID};
    kind = write ? "write" : "read";
    attempts = first_armed ? 2 : 1;
    value = 32'h0;
    for (int attempt = 1; attempt <= attempts; attempt++) begin
      ring_frame(frame_out, frame_back, returned, at);
      if (!returned) begin
        fail($sformatf("ring %s of address %02h: no frame on ring_out 8 clk_ring cycles after it entered", kind, address));
        return;
      end
      if (frame_back[47:40] === done_byte) begin
        if (frame_back[39:32] !== address)
          fail($sformatf("ring frame returned address %02h for %02h", frame_back[39:32], address));
        if (write && frame_back[31:0] !== data)
          fail($sformatf("ring write of %02h returned data %08h for %08h", address, frame_back[31:0], data));
        value = frame_back[31:0];
        return;
      end
      if (frame_back !== frame_out || attempt == attempts) begin
        fail($sformatf("ring %s of address %02h returned %012h, sent %012h (done not set)", kind, address, frame_back, frame_out));
        return;
      end
      $display("NOTE the first frame after reset passed unchanged: the ring domain did not yet see the dsp domain; sent again");
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'h0, value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] fields, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & fields) !== (expected & fields))
      fail($sformatf("%s (address %02h) reads %08h, expected %08h in fields %08h", name, address, value, expected, fields));
  endtask

  task automatic passing_frame(input logic [47:0] frame_out, input string name);
    logic [47:0] frame_back;
    bit returned;
    first_armed = 1'b0;
    ring_frame(frame_out, frame_back, returned);
    if (!returned || frame_back !== frame_out)
      fail($sformatf("%s: frame %012h returned as %012h (returned %b), expected unchanged", name, frame_out, frame_back, returned));
  endtask

  // reset values and the frames this node must not serve
  task automatic check_power_up();
    logic [31:0] value;
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(ADDRESS_RUN, 32'hFFFF_FFFF, 32'h0, "RUN");
    expect_register(ADDRESS_STATE, STATE_FIELDS, 32'h0000_00F0, "STATE");
    expect_register(ADDRESS_STICKY, 32'h0000_00FF, 32'h0, "STICKY");
    expect_register(ADDRESS_CONFIG, CONFIG_FIELDS, 32'h0020_0000, "CONFIG");
    for (int b = 0; b < BRANCHES; b++) begin
      expect_register(ADDRESS_DELAY + 8'(b), DELAY_FIELDS, D_MIN, $sformatf("DELAY_%0d", b));
      expect_register(ADDRESS_BLOCKS + 8'(b), 32'h0000_FFFF, 32'h0, $sformatf("BLOCKS_%0d", b));
    end
    register_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    register_write(ADDRESS_UNUSED, 32'hFFFF_FFFF);
    expect_register(ADDRESS_UNUSED, 32'hFFFF_FFFF, 32'h0, "unused address");
    passing_frame({1'b0, 1'b0, 6'd2, ADDRESS_ID, READ_FILLER}, "read for node 2");
    passing_frame({1'b1, 1'b0, 6'd0, ADDRESS_RUN, 32'h0000_000F}, "write for node 0");
    passing_frame({1'b1, 1'b1, NODE_ID, ADDRESS_RUN, 32'h0000_000F}, "write already done");
    expect_register(ADDRESS_RUN, 32'hFFFF_FFFF, 32'h0, "RUN after frames for other nodes");
  endtask

  // ring polling of STATE
  task automatic wait_running(input bit [BRANCHES-1:0] mask, input int polls, input longint aux_start [BRANCHES]);
    logic [31:0] state;
    int early_reads [BRANCHES];
    for (int b = 0; b < BRANCHES; b++)
      early_reads[b] = 0;
    for (int poll = 0; poll < polls; poll++) begin
      register_read(ADDRESS_STATE, state);
      for (int b = 0; b < BRANCHES; b++) begin
        if (mask[b] && aux_late_cycles[b] >= 0 && (aux_start[b] < 0 || dsp_cycle < aux_start[b])) begin
          early_reads[b]++;
          if (state[b] || state[8 + b])
            fail($sformatf("branch %0d shows STATE %08h before clk_aux%0d starts (ready and running must be 0)", b, state, b));
        end
      end
      if ((state[3:0] & mask) == mask) begin
        for (int b = 0; b < BRANCHES; b++) begin
          if (mask[b]) begin
            if (!state[8 + b] || state[4 + b])
              fail($sformatf("branch %0d running with STATE %08h (ready must be 1, stopped 0)", b, state));
            if (aux_late_cycles[b] >= 0 && early_reads[b] == 0)
              fail($sformatf("no STATE read of branch %0d fitted before clk_aux%0d started", b, b));
            aux_late_cycles[b] = -1;
            running_view[b] = 1'b1;
            if (trace)
              $display("NOTE branch %0d: running at cycle %0d, %0d cycles after its last cor", b, dsp_cycle,
                       dsp_cycle - last_cor_cycle[b]);
            wake_pending[b] = 1'b0;
            sample_index[b] = 0;
          end
        end
        return;
      end
    end
    fail($sformatf("branches %h not running after %0d STATE polls", mask, polls));
  endtask

  task automatic wake(input bit [BRANCHES-1:0] mask);
    logic [31:0] value;
    logic [31:0] state;
    bit [BRANCHES-1:0] waiting;
    bit [BRANCHES-1:0] halted;
    longint aux_start [BRANCHES];
    int late_most;
    waiting = '0;
    halted = '0;
    late_most = 0;
    for (int b = 0; b < BRANCHES; b++) begin
      aux_start[b] = -1;
      if (mask[b] && !run_request[b]) begin
        register_read(ADDRESS_DELAY + 8'(b), value);
        wake_delay[b] = int'(value[8:0]);
        stopped_view[b] = 1'b0;
        if (aux_late_cycles[b] >= 0) begin
          if (!aux_halted[b])
            fail($sformatf("auxlate for branch %0d, whose clk_aux is running", b));
          waiting[b] = 1'b1;
          if (aux_late_cycles[b] > late_most)
            late_most = aux_late_cycles[b];
        end else if (aux_halted[b]) begin
          halted[b] = 1'b1;
        end else begin
          waiting[b] = 1'b1;
        end
      end
    end
    run_request = run_request | mask;
    register_write(ADDRESS_RUN, {28'h0, run_request});

    // clk_aux started late, counted from the RUN write
    for (int b = 0; b < BRANCHES; b++)
      if (waiting[b] && aux_late_cycles[b] >= 0)
        aux_start[b] = dsp_cycle + aux_late_cycles[b];
    fork
      begin
        for (int b = 0; b < BRANCHES; b++) begin
          if (aux_start[b] >= 0) begin
            while (dsp_cycle < aux_start[b])
              dsp_step();
            aux_halted[b] = 1'b0;
          end
        end
      end
      if (waiting != 0)
        wait_running(waiting, 64 + late_most / 60, aux_start);
    join

    // a branch whose clk_aux stays halted never becomes ready
    if (halted != 0) begin
      repeat (6) begin
        register_read(ADDRESS_STATE, state);
        for (int b = 0; b < BRANCHES; b++)
          if (halted[b] && (state[b] || state[8 + b]))
            fail($sformatf("branch %0d with clk_aux%0d halted shows STATE %08h (running and ready must stay 0)", b, b, state));
      end
      for (int b = 0; b < BRANCHES; b++)
        if (halted[b])
          wake_pending[b] = 1'b1;
    end
  endtask

  // a few clk_aux edges during a pending wake; the aux reset synchronizer needs eight after the hold ends
  task automatic aux_edges(input int b, input int edges);
    logic [31:0] state;
    if (!wake_pending[b] || !aux_halted[b]) begin
      fail($sformatf("auxedges needs a pending wake of branch %0d with clk_aux%0d halted", b, b));
      return;
    end
    if (edges < 1 || edges > 7) begin
      fail($sformatf("auxedges %0d: from 1 to 7 edges", edges));
      return;
    end
    aux_edges_left[b] = edges;
    aux_halted[b] = 1'b0;
    wait (aux_halted[b]);
    repeat (3) begin
      register_read(ADDRESS_STATE, state);
      if (state[b] || state[8 + b])
        fail($sformatf("branch %0d after %0d clk_aux%0d edges shows STATE %08h (running and ready must stay 0)",
                       b, edges, b, state));
    end
  endtask

  task automatic stop(input bit [BRANCHES-1:0] mask);
    for (int b = 0; b < BRANCHES; b++)
      if (mask[b] && stream_active[b])
        fail($sformatf("stop of branch %0d while its stream runs", b));
    run_request = run_request & ~mask;
    for (int b = 0; b < BRANCHES; b++) begin
      if (mask[b]) begin
        running_view[b] = 1'b0;
        cor_zero_cycle[b] = -1;
      end
    end
    register_write(ADDRESS_RUN, {28'h0, run_request});
    for (int b = 0; b < BRANCHES; b++)
      if (trace && mask[b] && !wake_pending[b])
        $display("NOTE branch %0d: stop written by cycle %0d, %0d cycles after its last cor", b, dsp_cycle,
                 dsp_cycle - last_cor_cycle[b]);
    wait_stopped(mask);
  endtask

  // STATE polls until every branch of mask shows stopped. cor_data is 0 from the cycle in which its branch
  // enters STOPPED, so each read is also held to the cycle in which cor_data fell.
  task automatic wait_stopped(input bit [BRANCHES-1:0] mask);
    logic [31:0] state;
    longint window_first;
    longint window_last;
    bit done;
    done = 1'b0;
    for (int poll = 0; poll < 64 && !done; poll++) begin
      register_read(ADDRESS_STATE, state);
      window_first = dsp_edge_after(read_window_begin_ps);
      window_last = dsp_edge_after(read_window_end_ps - 1);
      for (int b = 0; b < BRANCHES; b++) begin
        if (!mask[b])
          continue;
        if (state[4 + b] && cor_held[b] !== 32'h0)
          fail($sformatf("STATE read in cycles %0d to %0d shows branch %0d stopped, but cor%0d_data still holds %08h",
                         window_first, window_last, b, b, cor_held[b]));
        else if (state[4 + b] && cor_zero_cycle[b] > window_last)
          fail($sformatf("STATE read in cycles %0d to %0d shows branch %0d stopped, but cor%0d_data fell to 0 only in cycle %0d",
                         window_first, window_last, b, b, cor_zero_cycle[b]));
        else if (!state[4 + b] && cor_zero_cycle[b] >= 0 && cor_zero_cycle[b] < window_first)
          fail($sformatf("cor%0d_data fell to 0 in cycle %0d, before a STATE read in cycles %0d to %0d that shows branch %0d not stopped",
                         b, cor_zero_cycle[b], window_first, window_last, b));
      end
      if ((state[7:4] & mask) == mask) begin
        done = 1'b1;
        for (int b = 0; b < BRANCHES; b++)
          if (mask[b] && (state[b] || state[8 + b]))
            fail($sformatf("branch %0d stopped with STATE %08h (running and ready must be 0)", b, state));
      end
    end
    if (!done)
      fail($sformatf("branches %h not stopped after 64 STATE polls", mask));
    for (int b = 0; b < BRANCHES; b++)
      if (mask[b]) begin
        stopped_view[b] = 1'b1;
        wake_pending[b] = 1'b0;
      end
  endtask

  // One sample on each branch of mask, then a stop whose edge c (the first clk_dsp edge after the clk_ring edge
  // that follows byte 5) comes offset cycles after that sample, for each offset from first to last. Sample 0 after
  // a wake is an update sample, so these stops land while its update drains. STOPPED follows the later of run
  // falling and the drain ending, so a stop one cycle later moves the fall of cor_data by 0 or 1 cycle.
  task automatic drain_scan(input bit [BRANCHES-1:0] mask, input int first, input int last);
    int counts [BRANCHES];
    longint fall [BRANCHES][$];
    logic [31:0] unused;
    longint start;
    longint edge_ps;
    longint first_edge;
    longint clearance;
    longint sample_cycle;
    longint step;
    int flat_until;
    for (int b = 0; b < BRANCHES; b++)
      counts[b] = mask[b] ? 1 : 0;
    for (int offset = first; offset <= last; offset++) begin
      wake(mask);

      // The frame's clk_ring edge after byte 5 keeps 1 ns from every clk_dsp edge, so that edge c is certain.
      start = ring_cycle + 3;
      if (start < ring_free_from)
        start = ring_free_from;
      forever begin
        edge_ps = ring_edge_time(start + 6);
        first_edge = dsp_edge_after(edge_ps);
        clearance = dsp_edge_time(first_edge) - edge_ps;
        if (edge_ps - dsp_edge_time(first_edge - 1) < clearance)
          clearance = edge_ps - dsp_edge_time(first_edge - 1);
        sample_cycle = first_edge - offset;
        if (clearance >= 1000 && sample_cycle >= dsp_cycle + 2 * SLOT + 40)
          break;
        start++;
      end

      // sample, stop and the fall of cor_data
      launch(counts, sample_cycle);
      run_request = run_request & ~mask;
      for (int b = 0; b < BRANCHES; b++)
        if (mask[b])
          cor_zero_cycle[b] = -1;
      fork
        ring_access(1'b1, ADDRESS_RUN, {28'h0, run_request}, unused, start);
        for (int b = 0; b < BRANCHES; b++) begin
          if (mask[b]) begin
            wait (!stream_active[b]);
            running_view[b] = 1'b0;
          end
        end
      join
      wait_stopped(mask);
      for (int b = 0; b < BRANCHES; b++) begin
        if (!mask[b])
          continue;
        if (cor_zero_cycle[b] < 0) begin
          fail($sformatf("drainscan offset %0d: cor%0d_data never fell to 0 although STATE shows branch %0d stopped", offset, b, b));
          return;
        end
        fall[b].push_back(cor_zero_cycle[b] - sample_cycle);
      end
    end

    for (int b = 0; b < BRANCHES; b++) begin
      if (!mask[b])
        continue;
      flat_until = first;
      for (int k = 1; k < fall[b].size(); k++) begin
        step = fall[b][k] - fall[b][k - 1];
        if (step == 0 && flat_until == first + k - 1)
          flat_until = first + k;
        if (step < 0 || step > 1)
          fail($sformatf("branch %0d: a stop %0d cycles after the update sample moves the fall of cor%0d_data from %0d to %0d cycles after it, a step of %0d where 0 or 1 is allowed",
                         b, first + k, b, fall[b][k - 1], fall[b][k], step));
      end
      $display("NOTE drainscan branch %0d: cor%0d_data falls %0d cycles after the update sample for a stop up to %0d cycles after it, %0d cycles after it for a stop %0d cycles after it",
               b, b, fall[b][0], flat_until, fall[b][fall[b].size() - 1], last);
    end
  endtask

  // rst_n pulse in mid-traffic, optionally with clk_ring held
  task automatic reset_pulse(input bit hold_ring);
    bit probe;
    rx_record_t record;
    probe = probe_armed;
    probe_armed = 1'b0;
    if (hold_ring) begin
      @(negedge clk_ring);
      ring_halted = 1'b1;
    end
    // both edges of the pulse fall between the edges of every clock the bench starts
    dsp_step();
    #2.011;
    rst_n = 1'b0;

    // streams end here; their remaining words are skipped
    for (int b = 0; b < BRANCHES; b++) begin
      if (stream_active[b]) begin
        stream_abort[b] = 1'b1;
        $display("NOTE branch %0d stream ended by rst_n after %0d of %0d samples", b, stream_received[b], stream_count[b]);
        rx_position[b] = rx_end[b];
        aux_position[b] = aux_end[b];
        cor_position[b] = cor_end[b];
      end
      pending[b].delete();
      running_view[b] = 1'b0;
      stopped_view[b] = 1'b1;
      wake_pending[b] = 1'b0;
      aux_late_cycles[b] = -1;
    end
    run_request = '0;
    repeat (RESET_CYCLES / 2)
      dsp_step();
    if (ring_out_frame !== 1'b0 || ring_out !== 8'h00)
      fail($sformatf("ring_out_frame %b ring_out %02h in reset", ring_out_frame, ring_out));
    for (int b = 0; b < BRANCHES; b++)
      if (rx_go[b] || aux_go[b])
        fail($sformatf("bench: stream of branch %0d still driving in reset", b));
    repeat (RESET_CYCLES - RESET_CYCLES / 2 - 1)
      dsp_step();
    @(posedge clk_dsp);
    #2.003;
    rst_n = 1'b1;
    first_capture = ring_cycle + 3;
    ring_free_from = 0;

    // dropped: one rx word in the first clk_dsp cycle and one aux word in the first clk_aux cycle after rst_n rises
    if (probe) begin
      for (int b = 0; b < BRANCHES; b++) begin
        record.cycle = dsp_cycle + 1;
        record.expected = 1'b0;
        record.compare = 1'b0;
        record.index = -1;
        record.value = 32'h0;
        record.restart_window = -1;
        pending[b].push_back(record);
        rx_valid[b] = 1'b1;
        rx_data[b] = PROBE_WORD;
        if (!aux_halted[b])
          aux_probe[b] = 1'b1;
      end
      dsp_step();
      for (int b = 0; b < BRANCHES; b++) begin
        rx_valid[b] = 1'b0;
        rx_data[b] = $urandom;
      end
      for (int b = 0; b < BRANCHES; b++)
        wait (!aux_probe[b]);
    end

    if (hold_ring) begin
      repeat (40)
        dsp_step();
      if (ring_out_frame !== 1'b0 || ring_out !== 8'h00)
        fail($sformatf("ring_out_frame %b ring_out %02h while the ring domain waits for clk_ring", ring_out_frame, ring_out));
      first_capture = ring_cycle + 3;
      ring_halted = 1'b0;
    end
  endtask

  // case files
  function automatic token_list_t split(string text);
    token_list_t tokens;
    int first;
    bit blank;
    first = -1;
    for (int i = 0; i <= text.len(); i++) begin
      blank = i == text.len() || text[i] == " " || text[i] == "\t" || text[i] == "\r" || text[i] == "\n" || text[i] == "#";
      if (blank && first >= 0) begin
        tokens.push_back(text.substr(first, i - 1));
        first = -1;
      end else if (!blank && first < 0) begin
        first = i;
      end
      if (i < text.len() && text[i] == "#")
        break;
    end
    return tokens;
  endfunction

  function automatic string bare_hex(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      return text.substr(2, text.len() - 1);
    return text;
  endfunction

  function automatic bit is_number(string text, bit hexadecimal);
    byte c;
    if (text.len() == 0)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      c = text[i];
      if (c == "-" && i == 0 && !hexadecimal && text.len() > 1)
        continue;
      if (c >= "0" && c <= "9")
        continue;
      if (hexadecimal && ((c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        continue;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [47:0] hex_value(string text);
    logic [47:0] value;
    value = '0;
    void'($sscanf(bare_hex(text), "%h", value));
    return value;
  endfunction

  function automatic word_list_t read_hex(string path);
    word_list_t words;
    token_list_t tokens;
    string line;
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return words;
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      tokens = split(line);
      foreach (tokens[i]) begin
        if (!is_number(tokens[i], 1'b1) || tokens[i].len() > 8)
          fail($sformatf("%s: '%s' is not a 32-bit hex word", path, tokens[i]));
        else
          words.push_back(32'(hex_value(tokens[i])));
      end
    end
    $fclose(file);
    return words;
  endfunction

  token_list_t scenario [$];
  int scenario_line [$];

  function automatic bit read_scenario(string path);
    int file;
    int number;
    string line;
    token_list_t tokens;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      tokens = split(line);
      if (tokens.size() > 0) begin
        scenario.push_back(tokens);
        scenario_line.push_back(number);
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // arguments: d decimal, h hexadecimal, b branch, w figure name
  function automatic string command_form(string name);
    case (name)
      "cfg": return "ddd";
      "delay": return "bdd";
      "tapw": return "bddd";
      "lead", "lag", "auxlate", "auxedges", "blocks": return "bd";
      "auxclk": return "bdd";
      "auxhalt", "auxrun", "nocheck", "taps", "restart": return "b";
      "tapwatch": return "bd";
      "wake", "stop", "sticky", "join": return "h";
      "drainscan": return "hdd";
      "stream", "start": return "dddd";
      "read", "write": return "hh";
      "frame": return "h";
      "reset", "ringreset", "probe", "first", "end": return "";
      "wait": return "d";
      "figure": return "w";
      default: return "?";
    endcase
  endfunction

  function automatic bit check_command(token_list_t tokens, int line);
    string form;
    form = command_form(tokens[0]);
    if (form == "?") begin
      fail($sformatf("scenario line %0d: unknown command '%s'", line, tokens[0]));
      return 1'b0;
    end
    if (tokens.size() != form.len() + 1) begin
      fail($sformatf("scenario line %0d: '%s' takes %0d arguments", line, tokens[0], form.len()));
      return 1'b0;
    end
    for (int i = 0; i < form.len(); i++) begin
      if (form[i] == "w") begin
        if (tokens[i + 1] != "latency" && tokens[i + 1] != "cps") begin
          fail($sformatf("scenario line %0d: figure '%s' is not latency or cps", line, tokens[i + 1]));
          return 1'b0;
        end
      end else if (!is_number(form[i] == "h" ? bare_hex(tokens[i + 1]) : tokens[i + 1], form[i] == "h")) begin
        fail($sformatf("scenario line %0d: '%s' is not a number", line, tokens[i + 1]));
        return 1'b0;
      end else if (form[i] == "b" && (tokens[i + 1].atoi() < 0 || tokens[i + 1].atoi() >= BRANCHES)) begin
        fail($sformatf("scenario line %0d: branch %s", line, tokens[i + 1]));
        return 1'b0;
      end
    end
    if (tokens[0] == "tapw" && (tokens[2].atoi() < 0 || tokens[2].atoi() > 15)) begin
      fail($sformatf("scenario line %0d: tap index %s", line, tokens[2]));
      return 1'b0;
    end
    if (tokens[0] == "drainscan" && (tokens[2].atoi() < 0 || tokens[3].atoi() < tokens[2].atoi())) begin
      fail($sformatf("scenario line %0d: drainscan offsets from 0 upwards, the first no larger than the last", line));
      return 1'b0;
    end
    if (tokens[0] == "frame" && bare_hex(tokens[1]).len() != 12) begin
      fail($sformatf("scenario line %0d: a frame is 12 hex digits", line));
      return 1'b0;
    end
    if ((tokens[0] == "read" || tokens[0] == "write") && (bare_hex(tokens[1]).len() > 2 || bare_hex(tokens[2]).len() > 8)) begin
      fail($sformatf("scenario line %0d: address or value too wide", line));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int argument(token_list_t tokens, int i);
    return tokens[i].atoi();
  endfunction

  task automatic read_taps(input int b);
    logic [31:0] value;
    logic [31:0] expected;
    for (int j = 0; j < 16; j++) begin
      register_read(ADDRESS_TAP + 8'(16 * b + j), value);
      if (j < TAPS) begin
        expected = next_word(TAP_FILE, b);
        if (value !== expected)
          fail($sformatf("TAP_%0d_%0d reads %s, expected %s", b, j, part_text(value), part_text(expected)));
      end else if (value !== 32'h0) begin
        fail($sformatf("TAP_%0d_%0d beyond TAPS reads %08h, expected 0", b, j, value));
      end
    end
  endtask

  // TAP reads of one branch, one frame every 8 clk_ring cycles, while its started stream runs; each read
  // returns tap j of a committed set, and the sets of the list are passed in order
  task automatic tap_watch(input int b, input int sets);
    logic [31:0] table_words [$];
    longint starts [$];
    int indices [$];
    int current;
    int sent;
    int checked;
    bit sending;
    if (!stream_active[b]) begin
      fail($sformatf("tapwatch %0d with no started stream on branch %0d", b, b));
      return;
    end
    if (sets < 1) begin
      fail("tapwatch needs one set or more");
      return;
    end
    for (int k = 0; k < sets * TAPS; k++)
      table_words.push_back(next_word(TAP_FILE, b));
    first_armed = 1'b0;
    current = 0;
    sent = 0;
    checked = 0;
    sending = 1'b1;
    fork
      begin
        logic [47:0] frame_out;
        while (stream_active[b]) begin
          ring_step();
          while (ring_cycle + 1 < ring_free_from)
            ring_step();
          starts.push_back(ring_cycle + 1);
          indices.push_back(sent % TAPS);
          frame_out = {1'b0, 1'b0, NODE_ID, ADDRESS_TAP + 8'(16 * b + sent % TAPS), READ_FILLER};
          for (int k = 0; k < 6; k++) begin
            ring_in_frame = k == 0;
            ring_in = frame_out[47 - 8 * k -: 8];
            ring_step();
          end
          ring_in_frame = 1'b0;
          ring_in = 8'h00;
          ring_free_from = starts[$] + 8;
          ring_frames++;
          sent++;
        end
        sending = 1'b0;
      end
      begin
        logic [47:0] frame_back;
        int position;
        int j;
        int found;
        frame_back = '0;
        while (sending || starts.size() > 0) begin
          @(negedge clk_ring);
          if (starts.size() == 0)
            continue;
          position = int'(ring_cycle + 1 - starts[0] - RING_LATENCY);
          if (position >= 0 && position < 6)
            frame_back[47 - 8 * position -: 8] = ring_out;
          if (position == 5) begin
            j = indices[0];
            void'(starts.pop_front());
            void'(indices.pop_front());
            checked++;
            if (frame_back[47:32] !== {1'b0, 1'b1, NODE_ID, ADDRESS_TAP + 8'(16 * b + j)}) begin
              fail($sformatf("tapwatch: read of TAP_%0d_%0d returned %012h (done not set)", b, j, frame_back));
            end else begin
              found = -1;
              for (int s = current; s < sets && found < 0; s++)
                if (table_words[s * TAPS + j] === frame_back[31:0])
                  found = s;
              if (found < 0)
                fail($sformatf("tapwatch: TAP_%0d_%0d reads %s, committed set %0d of %0d has %s", b, j,
                               part_text(frame_back[31:0]), current, sets, part_text(table_words[current * TAPS + j])));
              else
                current = found;
            end
          end
        end
      end
    join
    if (current != sets - 1)
      fail($sformatf("tapwatch: the reads of branch %0d ended at committed set %0d of %0d", b, current, sets));
    $display("NOTE tapwatch branch %0d: %0d TAP reads, %0d committed sets", b, checked, sets);
  endtask

  task automatic run_command(input token_list_t tokens);
    string name;
    int b;
    int counts [BRANCHES];
    logic [31:0] value;
    logic [31:0] word;
    logic [7:0] address;
    int dint;
    int mu;
    name = tokens[0];
    b = tokens.size() > 1 ? argument(tokens, 1) : 0;
    case (name)
      "cfg": begin
        word = {8'h00, 8'(argument(tokens, 3)), 7'h00, 1'(argument(tokens, 2)), 6'h00, 2'(argument(tokens, 1))};
        register_write(ADDRESS_CONFIG, word);
        expect_register(ADDRESS_CONFIG, CONFIG_FIELDS, word, "CONFIG after a write");
      end
      "delay": begin
        dint = argument(tokens, 2);
        mu = argument(tokens, 3);
        register_write(ADDRESS_DELAY + 8'(b), {8'h00, 8'(mu), 7'h00, 9'(dint)});
        if (stopped_view[b]) begin
          dint = dint & 511;
          dint = dint < D_MIN ? D_MIN : dint > D_MAX ? D_MAX : dint;
          expect_register(ADDRESS_DELAY + 8'(b), DELAY_FIELDS, {8'h00, 8'(mu), 7'h00, 9'(dint)},
                          $sformatf("DELAY_%0d after a write", b));
        end else begin
          $display("NOTE delay written to branch %0d while it is not stopped", b);
        end
      end
      "tapw": begin
        word = {16'(argument(tokens, 3)), 16'(argument(tokens, 4))};
        address = ADDRESS_TAP + 8'(16 * b + argument(tokens, 2));
        register_write(address, word);
        if (stopped_view[b])
          expect_register(address, 32'hFFFF_FFFF, argument(tokens, 2) < TAPS ? word : 32'h0,
                          $sformatf("TAP_%0d_%0d after a write", b, argument(tokens, 2)));
      end
      "lead": begin
        lead_cycles[b] = argument(tokens, 2);
        if (lead_cycles[b] < -SLOT || lead_cycles[b] > SLOT)
          $display("NOTE branch %0d lead %0d cycles is outside the arrival window", b, lead_cycles[b]);
      end
      "lag": lead_cycles[b] = -argument(tokens, 2);
      "auxclk": begin
        if (argument(tokens, 2) < 2)
          fail("aux clock period below 2 ps");
        else begin
          aux_period_ps[b] = argument(tokens, 2);
          aux_phase_ps[b] = argument(tokens, 3);
        end
      end
      "auxhalt": aux_halted[b] = 1'b1;
      "auxrun": begin
        aux_halted[b] = 1'b0;
        if (wake_pending[b])
          wait_running(4'(1 << b), 64, '{default: -1});
      end
      "auxlate": aux_late_cycles[b] = argument(tokens, 2);
      "auxedges": aux_edges(b, argument(tokens, 2));
      "wake": wake(4'(hex_value(tokens[1])));
      "stop": stop(4'(hex_value(tokens[1])));
      "drainscan": drain_scan(4'(hex_value(tokens[1])), argument(tokens, 2), argument(tokens, 3));
      "stream", "start": begin
        for (int i = 0; i < BRANCHES; i++)
          counts[i] = argument(tokens, i + 1);
        if (name == "stream")
          stream(counts);
        else
          launch(counts);
      end
      "join": join_streams(4'(hex_value(tokens[1])));
      "nocheck": skip_compare[b] = 1'b1;
      "restart": restart_marked[b] = 1'b1;
      "taps": read_taps(b);
      "tapwatch": tap_watch(b, argument(tokens, 2));
      "blocks": expect_register(ADDRESS_BLOCKS + 8'(b), 32'h0000_FFFF, argument(tokens, 2), $sformatf("BLOCKS_%0d", b));
      "sticky": begin
        word = 32'(hex_value(tokens[1]));
        expect_register(ADDRESS_STICKY, 32'h0000_00FF, word, "STICKY");
        register_write(ADDRESS_STICKY, word);
      end
      "read": begin
        address = 8'(hex_value(tokens[1]));
        register_read(address, value);
        if (value !== 32'(hex_value(tokens[2])))
          fail($sformatf("register %02h reads %08h, expected %08h", address, value, 32'(hex_value(tokens[2]))));
      end
      "write": register_write(8'(hex_value(tokens[1])), 32'(hex_value(tokens[2])));
      "frame": passing_frame(hex_value(tokens[1]), $sformatf("frame %s", tokens[1]));
      "reset": reset_pulse(1'b0);
      "ringreset": reset_pulse(1'b1);
      "probe": probe_armed = 1'b1;
      "first": begin
        if (first_capture < 0)
          fail("first with no reset before it");
        first_armed = 1'b1;
      end
      "wait": repeat (argument(tokens, 1)) dsp_step();
      "figure": begin
        if (last_latency < 0)
          fail("figure with no measured stream before it");
        else if (tokens[1] == "latency")
          $display("FIGURE latency_cycles %0d", last_latency);
        else if (last_cycles_per_sample <= 0.0)
          fail("figure cps needs two or more samples on a branch");
        else
          $display("FIGURE cycles_per_sample %.2f", last_cycles_per_sample);
      end
      default: ;
    endcase
  endtask

  // watchdog
  longint watchdog_ns = 0;

  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1ns);
    $display("ERROR %0.3f ns [%s]: watchdog after %0d ns", $realtime, current_command, watchdog_ns);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  function automatic longint command_budget_ns(token_list_t tokens);
    longint frame_ns;
    longint longest;
    frame_ns = 16 * ring_period_ps / 1000;
    case (tokens[0])
      "stream", "start": begin
        longest = 0;
        for (int i = 1; i <= BRANCHES; i++)
          if (tokens[i].atoi() > longest)
            longest = tokens[i].atoi();
        return (longest * SLOT + 500) * dsp_period_ps / 1000;
      end
      "wait": return tokens[1].atoi() * dsp_period_ps / 1000 + 100;
      "auxlate": return tokens[2].atoi() * dsp_period_ps / 1000;
      "auxedges": return tokens[2].atoi() * aux_period_ps[tokens[1].atoi()] / 1000 + 6 * frame_ns;
      "wake", "stop", "auxrun": return 80 * frame_ns;
      "drainscan": return (tokens[3].atoi() - tokens[2].atoi() + 1) * 160 * frame_ns;
      "taps": return 20 * frame_ns;
      "reset", "ringreset": return 100 * dsp_period_ps / 1000 + 4 * frame_ns;
      default: return 6 * frame_ns;
    endcase
  endfunction

  // sequence
  initial begin
    string test;
    string cases;
    string folder;
    bit ended;
    bit valid;
    longint budget_ns;
    bit [BRANCHES-1:0] everything;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    dsp_half_ps = longint'(period_ns * 500.0);
    dsp_period_ps = 2 * dsp_half_ps;
    if (!$value$plusargs("errors_shown=%d", errors_shown))
      errors_shown = 60;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL: no test");
      $finish;
    end
    folder = {cases, "/", test};
    $display("NOTE test %s, clk_dsp period %0d ps, TAPS %0d", test, dsp_period_ps, TAPS);

    // case files
    if (!read_scenario({folder, "/scenario.txt"})) begin
      $display("ERROR cannot read %s/scenario.txt", folder);
      $display("BENCH FAIL: no scenario");
      $finish;
    end
    valid = 1'b1;
    budget_ns = 40000;
    foreach (scenario[i]) begin
      if (!check_command(scenario[i], scenario_line[i]))
        valid = 1'b0;
      else
        budget_ns += command_budget_ns(scenario[i]);
    end
    for (int b = 0; b < BRANCHES; b++) begin
      rx_words[b] = read_hex($sformatf("%s/rx_b%0d.hex", folder, b));
      aux_words[b] = read_hex($sformatf("%s/aux_b%0d.hex", folder, b));
      cor_words[b] = read_hex($sformatf("%s/cor_b%0d.hex", folder, b));
      tap_words[b] = read_hex($sformatf("%s/taps_b%0d.hex", folder, b));
    end
    if (!valid || errors > 0) begin
      $display("BENCH FAIL: the case %s cannot be read", folder);
      $finish;
    end
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = budget_ns + budget_ns / 2;

    // power-up
    // test_mode is high while rst_n falls, so that every asynchronous reset comes from the pin and sees an edge;
    // from a random start a branch reset that begins low behind a closed root gate would otherwise never act.
    test_mode = 1'b1;
    clocks_started = 1'b1;
    #1;
    rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    reset_seen = 1'b1;
    #205.7;
    rst_n = 1'b1;
    first_capture = ring_cycle + 3;
    first_armed = 1'b1;
    check_power_up();

    ended = 1'b0;
    foreach (scenario[i]) begin
      current_command = $sformatf("line %0d: %s", scenario_line[i], scenario[i][0]);
      if (trace)
        $display("NOTE cycle %0d: line %0d %s", dsp_cycle, scenario_line[i], scenario[i][0]);
      if (scenario[i][0] == "end") begin
        ended = 1'b1;
        break;
      end
      run_command(scenario[i]);
    end
    current_command = "end";
    if (!ended)
      fail("the scenario has no end command");
    everything = '1;
    join_streams(everything);

    // every word of the case used
    for (int b = 0; b < BRANCHES; b++) begin
      if (rx_position[b] != rx_words[b].size())
        fail($sformatf("rx_b%0d.hex: %0d words used of %0d", b, rx_position[b], rx_words[b].size()));
      if (aux_position[b] != aux_words[b].size())
        fail($sformatf("aux_b%0d.hex: %0d words used of %0d", b, aux_position[b], aux_words[b].size()));
      if (cor_position[b] != cor_words[b].size())
        fail($sformatf("cor_b%0d.hex: %0d words used of %0d", b, cor_position[b], cor_words[b].size()));
      if (tap_position[b] != tap_words[b].size())
        fail($sformatf("taps_b%0d.hex: %0d words used of %0d", b, tap_position[b], tap_words[b].size()));
    end

    finish();
  end

  function automatic void finish();
    int traffic_cycles;
    $display("NOTE %0d cor samples compared, %0d ring frames, %0d clk_dsp cycles", checked_samples, ring_frames, dsp_cycle);

    // figures of each branch, and the worst restart once
    for (int b = 0; b < BRANCHES; b++) begin
      $display("FIGURE samples_compared_b%0d %0d", b, branch_compared[b]);
      $display("FIGURE restarts_b%0d %0d", b, branch_restarts[b]);
      $display("FIGURE restart_excess_samples_b%0d %0d", b, branch_excess[b]);
      $display("FIGURE restart_window_differences_b%0d %0d", b, window_differences[b]);
    end
    if (restart_excess >= 0)
      $display("FIGURE restart_excess_samples %0d", restart_excess);
    $display("FIGURE traffic_cycles %0d", traffic_end);
    $display("FIGURE clk_dsp_cycles %0d", dsp_cycle);

    // traffic as long as asked, with +traffic_cycles
    if ($value$plusargs("traffic_cycles=%d", traffic_cycles) && traffic_end < traffic_cycles)
      fail($sformatf("traffic ended at clk_dsp cycle %0d, before the %0d asked for", traffic_end, traffic_cycles));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish();
  endfunction

endmodule
