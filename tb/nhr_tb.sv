module nhr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nhr_pkg::*;
  import nhr_model_pkg::*;
  import nhr_bench_pkg::*;

  localparam int HORIZON = 32;
  localparam int STAGES = 16;
  localparam int GRANT_TO_RESULT = 12;
  localparam int LATENCY_MIN = 13;
  localparam int LATENCY_QUEUED = 16;
  localparam int LATENCY_SLOT = 17;
  localparam int LATENCY_LIMIT = 22;
  localparam int PRINT_LIMIT = 40;
  localparam int RESET_EDGES = 4;

  typedef struct {
    int group;
    int hash_low;
    int hash_high;
  } target_t;

  typedef struct {
    logic [2:0] table_code;
    int row;
    bit high;
    logic [127:0] keep_mask;
    logic [127:0] keep_value;
  } rewrite_t;

  // design ports
  real period_ns = 0.6667;
  logic clk = 0;
  logic rst_n = 0;
  logic [PORTS-1:0] ing_valid = '0;
  wire [PORTS-1:0] ing_ready;
  logic [PORTS*DESC_W-1:0] ing_desc = '0;
  wire [SLICES-1:0] res_valid;
  wire [SLICES*RES_W-1:0] res_data;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  koeiachain_nhr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  nhr_model model;
  nhr_ingress ingress;
  nhr_random generator;
  nhr_random tag_source;
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 20000;
  event cycle_done;

  longint cycle = 0;
  bit running = 0;
  bit awaiting_restart = 1;
  longint reset_fall = 0;
  longint reset_rise = -1;
  int resets = 0;
  int errors = 0;
  int prints = 0;

  bit expect_valid [HORIZON][SLICES];
  bit expect_optional [HORIZON][SLICES];
  expected_t expect_result [HORIZON][SLICES];
  expected_t expect_dropped [HORIZON][SLICES];
  bit expect_open [HORIZON][SLICES];
  lookup_t expect_lookup [HORIZON][SLICES];
  longint expect_grant [HORIZON][SLICES];
  int pending_results = 0;

  bit [PORTS-1:0] offer_valid = '0;
  logic [DESC_W-1:0] offer_desc [PORTS];
  logic [DESC_W-1:0] script [PORTS][$];
  int load_percent [PORTS];
  int junk_percent = 0;
  target_t targets [$];
  logic [DESC_W-1:0] feed [$];

  longint accept_of_tag [logic [TAG_W-1:0]];
  longint last_accept [PORTS];
  longint slot_history [$];
  longint last_pop_cycle = -1000;
  int open_offset = 0;
  logic [PORTS-1:0] ready_seen;
  logic [SLICES-1:0] valid_seen;
  int queue0_now;
  int buffer_now;
  bit input_now;
  logic [PORTS-1:0] accepted_now;
  logic [DESC_W-1:0] accepted_desc [PORTS];

  int latency_max = 0;
  longint results_seen = 0;
  longint lookups_accepted = 0;
  longint results_per_slice [SLICES];
  int slots_seen = 0;
  int slots_used = 0;
  bit require_full_stack = 0;
  int short_stacks = 0;
  int uncertain_results = 0;
  bit tables_undefined = 0;
  int undefined_results = 0;
  int open_outcome = -1;

  // expected chip enables, read by the enable monitor
  bit ce_window = 0;
  bit ce_exact = 1;
  logic [MACROS-1:0] ce_ring [STAGES][SLICES];
  longint ce_expected [SLICES][MACROS];
  logic [MACROS-1:0] ce_now [SLICES];
  bit traffic_window = 0;
  bit bench_done = 0;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // cycle loop: outputs are sampled and inputs driven a fifth of a period after each rising edge
  initial begin
    forever begin
      @(posedge clk);
      #(0.2 * period_ns);
      process_cycle();
      ->cycle_done;

      // every output comes from a register, so nothing may follow the inputs just driven
      #(0.5 * period_ns);
      if (cycle >= 3 && (ing_ready !== ready_seen || res_valid !== valid_seen))
        fail($sformatf("outputs changed within the cycle: ing_ready %04h to %04h, res_valid %02h to %02h", ready_seen,
                       ing_ready, valid_seen, res_valid));
    end
  end

  // watchdog
  initial begin
    @(posedge clk);
    #(period_ns * watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
    $error("watchdog");
    $finish;
  end

  // reporting

  function automatic void fail(string message);
    errors++;
    if (prints < PRINT_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    else if (prints == PRINT_LIMIT)
      $display("BENCH ERROR: further errors not printed");
    prints++;
  endfunction

  function automatic string lookup_text(lookup_t lookup);
    return $sformatf("group 0x%03h hash 0x%04h port %0d tag 0x%07h accepted %0d", lookup.group, lookup.hash,
                     lookup.port, lookup.tag, lookup.accept_cycle);
  endfunction

  function automatic string result_diff(logic [RES_W-1:0] seen, logic [RES_W-1:0] expected);
    string text;
    text = "";
    for (int i = 0; i < STACK_WORDS; i++)
      if (seen[WORD_W * i +: WORD_W] !== expected[WORD_W * i +: WORD_W])
        text = {text, $sformatf(" word%0d %08h/%08h", i, seen[WORD_W * i +: WORD_W], expected[WORD_W * i +: WORD_W])};
    if (seen[RES_ADJ_LO +: 64] !== expected[RES_ADJ_LO +: 64])
      text = {text, $sformatf(" adjacency %016h/%016h", seen[RES_ADJ_LO +: 64], expected[RES_ADJ_LO +: 64])};
    if (seen[RES_LEN_LO +: LEN_W] !== expected[RES_LEN_LO +: LEN_W])
      text = {text, $sformatf(" length %0d/%0d", seen[RES_LEN_LO +: LEN_W], expected[RES_LEN_LO +: LEN_W])};
    if (seen[RES_FLAGS_LO +: 3] !== expected[RES_FLAGS_LO +: 3])
      text = {text, $sformatf(" flags %03b/%03b", seen[RES_FLAGS_LO +: 3], expected[RES_FLAGS_LO +: 3])};
    if (seen[RES_PORT_LO +: PORT_W] !== expected[RES_PORT_LO +: PORT_W])
      text = {text, $sformatf(" port %0d/%0d", seen[RES_PORT_LO +: PORT_W], expected[RES_PORT_LO +: PORT_W])};
    if (seen[RES_TAG_LO +: TAG_W] !== expected[RES_TAG_LO +: TAG_W])
      text = {text, $sformatf(" tag %07h/%07h", seen[RES_TAG_LO +: TAG_W], expected[RES_TAG_LO +: TAG_W])};
    return {text, " (seen/expected)"};
  endfunction

  // per-cycle work

  function automatic int stage_delay(int sel);
    if (sel < int'(SEL_LIST0))
      return 3;
    if (sel == int'(SEL_EXP_LO) || sel == int'(SEL_EXP_HI))
      return 7;
    return 5;
  endfunction

  function automatic void schedule_enables(int slice, logic [MACROS-1:0] enables);
    for (int m = 0; m < MACROS; m++)
      if (enables[m])
        ce_ring[int'((cycle + stage_delay(m)) % STAGES)][slice][m] = 1;
  endfunction

  function automatic void account_enables();
    int index;
    index = int'(cycle % STAGES);
    for (int s = 0; s < SLICES; s++) begin
      if (ce_window)
        for (int m = 0; m < MACROS; m++)
          ce_expected[s][m] += ce_ring[index][s][m];
      ce_now[s] = ce_window ? ce_ring[index][s] : '0;
      ce_ring[index][s] = '0;
    end
  endfunction

  function automatic void clear_enables();
    foreach (ce_ring[i, s])
      ce_ring[i][s] = '0;
  endfunction

  function automatic void enter_reset();
    int index;
    index = int'(cycle % HORIZON);
    for (int i = 0; i < HORIZON; i++)
      for (int s = 0; s < SLICES; s++)
        if (expect_valid[i][s]) begin
          if (i == index) begin
            expect_optional[i][s] = 1;
          end else begin
            expect_valid[i][s] = 0;
            pending_results--;
          end
        end
    if (last_pop_cycle >= reset_fall - 8) begin
      model.poison_last();
      open_offset = int'(last_pop_cycle - reset_fall);
    end
    model.reset();
    ingress.reset();
    clear_enables();
    running = 0;
    ce_window = 0;
    awaiting_restart = 1;
    resets++;
  endfunction

  function automatic void restart();
    if (ready_seen !== '1)
      fail($sformatf("first cycle after reset: ing_ready %04h, every port must be ready", ready_seen));
    if (cycle > reset_rise + 3)
      fail($sformatf("internal reset ended %0d cycles after rst_n rose", cycle - reset_rise));
    model.reset();
    ingress.reset();
    running = 1;
    ce_window = 1;
    awaiting_restart = 0;
    $display("reset: rst_n fell in cycle %0d and rose in %0d, ing_ready back in %0d", reset_fall, reset_rise, cycle);
  endfunction

  function automatic void check_ready();
    logic [PORTS-1:0] expected;
    expected = ingress.ready(model.write_room());
    if (ready_seen !== expected)
      fail($sformatf("ing_ready %04h, expected %04h (port 0 queue %0d, write buffer %0d, write input %0d)",
                     ready_seen, expected, ingress.queue[0].size(), model.buffer.size(), model.input_valid));
  endfunction

  function automatic void observe(int slice, logic [RES_W-1:0] seen);
    logic [TAG_W-1:0] tag;
    int port;
    longint accepted;
    int latency;
    bit after_slot;
    tag = seen[RES_TAG_LO +: TAG_W];
    port = int'(seen[RES_PORT_LO +: PORT_W]);
    results_seen++;
    results_per_slice[slice]++;
    if (!accept_of_tag.exists(tag)) begin
      fail($sformatf("slice %0d returned tag 0x%07h, which no accepted lookup carries", slice, tag));
      return;
    end
    accepted = accept_of_tag[tag];
    accept_of_tag.delete(tag);
    latency = int'(cycle - accepted);
    if (latency > latency_max)
      latency_max = latency;
    after_slot = 0;
    foreach (slot_history[i])
      if (slot_history[i] > accepted && slot_history[i] < cycle - GRANT_TO_RESULT)
        after_slot = 1;
    if (latency < LATENCY_MIN || latency > (after_slot ? LATENCY_SLOT : LATENCY_QUEUED) || latency > LATENCY_LIMIT)
      fail($sformatf("slice %0d tag 0x%07h port %0d: latency %0d cycles%s", slice, tag, port, latency,
                     after_slot ? " across a write slot" : ""));
    if (accepted <= last_accept[port])
      fail($sformatf("port %0d: tag 0x%07h accepted in cycle %0d returned after one accepted in cycle %0d", port, tag,
                     accepted, last_accept[port]));
    last_accept[port] = accepted;
  endfunction

  function automatic void check_results();
    int index;
    logic [RES_W-1:0] seen;
    index = int'(cycle % HORIZON);
    for (int s = 0; s < SLICES; s++) begin
      seen = res_data[RES_W * s +: RES_W];
      if (expect_valid[index][s]) begin
        if (valid_seen[s] === 1'b1) begin
          expected_t expected;
          bit mismatch;
          expected = expect_result[index][s];
          if (expect_open[index][s]) begin
            bit as_applied;
            bit as_dropped;
            as_applied = seen === expected.data;
            as_dropped = seen === expect_dropped[index][s].data;
            mismatch = !as_applied && !as_dropped;
            if (as_applied != as_dropped && model.open_valid) begin
              $display("reset: the word from the slot %0d cycles after rst_n fell was %s", open_offset,
                       as_applied ? "applied" : "dropped");
              model.settle(as_applied);
              open_outcome = as_applied;
            end
          end else if (expected.certain) begin
            mismatch = seen !== expected.data;
          end else begin
            mismatch = seen[RES_PORT_LO +: PORT_W + TAG_W] !== expected.data[RES_PORT_LO +: PORT_W + TAG_W];
          end
          if (mismatch)
            fail($sformatf("slice %0d result for %s granted %0d:%s", s, lookup_text(expect_lookup[index][s]),
                           expect_grant[index][s], result_diff(seen, expected.data)));
        end else if (!expect_optional[index][s]) begin
          fail($sformatf("slice %0d: res_valid %b, expected the result for %s granted %0d", s, valid_seen[s],
                         lookup_text(expect_lookup[index][s]), expect_grant[index][s]));
        end
        expect_valid[index][s] = 0;
        pending_results--;
      end else if (valid_seen[s] !== 1'b0) begin
        fail($sformatf("slice %0d: res_valid %b with no result due (tag 0x%07h)", s, valid_seen[s],
                       seen[RES_TAG_LO +: TAG_W]));
      end
      if (valid_seen[s] === 1'b1)
        observe(s, seen);
    end
  endfunction

  function automatic void do_slot();
    macro_word_t word;
    slots_seen++;
    slot_history.push_back(cycle);
    if (slot_history.size() > 3)
      void'(slot_history.pop_front());
    if (model.slot(word)) begin
      slots_used++;
      last_pop_cycle = cycle;
      for (int s = 0; s < SLICES; s++)
        ce_ring[int'((cycle + stage_delay(int'(word.sel))) % STAGES)][s][word.sel] = 1;
    end
  endfunction

  function automatic void do_grants();
    lookup_t granted [SLICES];
    bit [SLICES-1:0] granted_valid;
    expected_t expected;
    int index;
    ingress.grant(granted, granted_valid);
    index = int'((cycle + GRANT_TO_RESULT) % HORIZON);
    for (int s = 0; s < SLICES; s++) begin
      if (!granted_valid[s])
        continue;
      expected = model.resolve(granted[s].group, granted[s].hash, granted[s].tag, granted[s].port);
      expect_open[index][s] = 0;
      if (!expected.certain && model.open_valid) begin
        expected_t applied;
        expected_t dropped;
        model.resolve_open(granted[s].group, granted[s].hash, granted[s].tag, granted[s].port, applied, dropped);
        if (applied.certain && dropped.certain) begin
          expected = applied;
          expect_dropped[index][s] = dropped;
          expect_open[index][s] = 1;
          if (applied.enables != dropped.enables)
            ce_exact = 0;
        end
      end
      if (!expected.complete && tables_undefined)
        undefined_results++;
      else if (!expected.complete)
        fail($sformatf("bench: %s reads a table word that was never written", lookup_text(granted[s])));
      else if (!expected.certain)
        uncertain_results++;
      if (!expected.enables_certain)
        ce_exact = 0;
      if (require_full_stack && int'(expected.data[RES_LEN_LO +: LEN_W]) != STACK_WORDS)
        short_stacks++;
      expect_valid[index][s] = 1;
      expect_optional[index][s] = 0;
      expect_result[index][s] = expected;
      expect_lookup[index][s] = granted[s];
      expect_grant[index][s] = cycle;
      pending_results++;
      schedule_enables(s, expected.enables);
    end
  endfunction

  function automatic logic [DESC_W-1:0] junk_descriptor(int port);
    logic [DESC_W-1:0] desc;
    desc = {generator.word(), generator.word(), generator.word()};
    if (port != 0 && generator.chance(50))
      desc[D_KIND_HI:D_KIND_LO] = KIND_WRITE;
    else
      desc[D_KIND_HI:D_KIND_LO] = 2'(2 + generator.below(2));
    return desc;
  endfunction

  // random tags toggle every tag bit on every route from port to slice. a tag is not reused while a lookup
  // that carries it is offered or outstanding
  function automatic logic [TAG_W-1:0] fresh_tag();
    logic [TAG_W-1:0] tag;
    bit taken;
    do begin
      tag = TAG_W'(tag_source.next());
      taken = accept_of_tag.exists(tag);
      for (int p = 0; p < PORTS; p++)
        if (offer_valid[p] && offer_desc[p][D_KIND_HI:D_KIND_LO] == KIND_LOOKUP &&
            offer_desc[p][D_TAG_HI:D_TAG_LO] == tag)
          taken = 1;
    end while (taken);
    return tag;
  endfunction

  function automatic void fill_offers();
    for (int p = 0; p < PORTS; p++) begin
      logic [DESC_W-1:0] desc;
      if (offer_valid[p])
        continue;
      if (p == 0 && script[0].size() == 0 && feed.size() > 0 && model.buffer.size() <= 1 && !model.input_valid &&
          !model.accepted_valid && !model.half_valid) begin
        while (feed.size() > 0 && feed[0][D_KIND_HI:D_KIND_LO] == KIND_WRITE) begin
          script[0].push_back(feed.pop_front());
          if (script[0][$][W_PART_LO] == 1'b1 || script[0][$][W_TABLE_HI:W_TABLE_LO] == TBL_NHG ||
              script[0][$][W_TABLE_HI:W_TABLE_LO] == TBL_ADJ)
            break;
        end
      end
      if (script[p].size() > 0) begin
        desc = script[p].pop_front();
      end else if (targets.size() > 0 && load_percent[p] > 0 && generator.chance(load_percent[p])) begin
        target_t target;
        target = targets[generator.below(targets.size())];
        desc = lookup_descriptor(GROUP_W'(target.group), HASH_W'(generator.range(target.hash_low, target.hash_high)));
        if (junk_percent > 0 && generator.chance(junk_percent))
          desc = junk_descriptor(p);
      end else begin
        continue;
      end
      if (desc[D_KIND_HI:D_KIND_LO] == KIND_LOOKUP) begin
        desc[D_TAG_HI:D_TAG_LO] = fresh_tag();
      end
      offer_valid[p] = 1;
      offer_desc[p] = desc;
    end
  endfunction

  function automatic void drive();
    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p] = offer_valid[p];
      if (offer_valid[p])
        ing_desc[DESC_W * p +: DESC_W] = offer_desc[p];
    end
  endfunction

  function automatic void accept();
    accepted_now = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [DESC_W-1:0] desc;
      if (!offer_valid[p] || ready_seen[p] !== 1'b1)
        continue;
      desc = offer_desc[p];
      offer_valid[p] = 0;
      accepted_now[p] = 1;
      accepted_desc[p] = desc;
      if (!running)
        continue;
      if (desc[D_KIND_HI:D_KIND_LO] == KIND_LOOKUP) begin
        lookup_t lookup;
        lookup.group = desc[D_GROUP_HI:D_GROUP_LO];
        lookup.hash = desc[D_HASH_HI:D_HASH_LO];
        lookup.tag = desc[D_TAG_HI:D_TAG_LO];
        lookup.port = PORT_W'(p);
        lookup.accept_cycle = cycle;
        ingress.push(p, lookup);
        accept_of_tag[lookup.tag] = cycle;
        lookups_accepted++;
      end else if (desc[D_KIND_HI:D_KIND_LO] == KIND_WRITE && p == 0) begin
        model.accept_write(desc);
      end
    end
  endfunction

  function automatic void process_cycle();
    cycle++;
    ready_seen = ing_ready;
    valid_seen = res_valid;
    queue0_now = ingress.queue[0].size();
    buffer_now = model.buffer.size();
    input_now = model.input_valid;

    if (running && cycle == reset_fall + 2)
      enter_reset();

    // reset window: low from the third cycle after the fall to one cycle after the internal reset must end
    if (cycle >= reset_fall + 3 && (reset_rise < 0 || cycle <= reset_rise + 1) && ready_seen !== '0)
      fail($sformatf("ing_ready %04h during reset", ready_seen));
    if (awaiting_restart && reset_rise >= 0 && cycle >= reset_rise + 2 && ready_seen !== '0)
      restart();
    if (awaiting_restart && reset_rise >= 0 && cycle == reset_rise + 6)
      fail("ing_ready still low four cycles after the internal reset must have ended");

    if (cycle >= 3)
      check_results();
    account_enables();
    if (running) begin
      check_ready();
      if (ingress.slot_cycle())
        do_slot();
      else
        do_grants();
    end

    fill_offers();
    drive();
    accept();
    if (running) begin
      model.clock();
      ingress.advance();
    end
  endfunction

  // test steps

  task automatic step(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  function automatic void send(int port, logic [DESC_W-1:0] desc);
    script[port].push_back(desc);
  endfunction

  function automatic void write_nhg(int row, logic [63:0] entry);
    send(0, write_descriptor(TBL_NHG, 10'(row), 2'd0, entry));
  endfunction

  function automatic void write_adjacency(int row, logic [63:0] value);
    send(0, write_descriptor(TBL_ADJ, 10'(row), 2'd0, value));
  endfunction

  function automatic void write_half(logic [2:0] table_code, int row, bit high, logic [127:0] value);
    send(0, write_descriptor(table_code, 10'(row), {high, 1'b0}, value[63:0]));
    send(0, write_descriptor(table_code, 10'(row), {high, 1'b1}, value[127:64]));
  endfunction

  function automatic void write_tunnel(int row, logic [127:0] words);
    write_half(TBL_TUN, row, 0, words);
  endfunction

  function automatic void write_list(int row, logic [255:0] words);
    write_half(TBL_LIST, row, 0, words[127:0]);
    write_half(TBL_LIST, row, 1, words[255:128]);
  endfunction

  function automatic void write_expansion(int row, logic [255:0] words);
    write_half(TBL_EXP, row, 0, words[127:0]);
    write_half(TBL_EXP, row, 1, words[255:128]);
  endfunction

  function automatic logic [255:0] random_words();
    logic [255:0] words;
    for (int i = 0; i < 8; i++)
      words[WORD_W * i +: WORD_W] = generator.word();
    return words;
  endfunction

  function automatic logic [127:0] random_quad();
    return {generator.word(), generator.word(), generator.word(), generator.word()};
  endfunction

  function automatic logic [63:0] random_double();
    return {generator.word(), generator.word()};
  endfunction

  function automatic void add_target(int group, int hash_low = 0, int hash_high = 'hFFFF);
    target_t target;
    target.group = group;
    target.hash_low = hash_low;
    target.hash_high = hash_high;
    targets.push_back(target);
  endfunction

  function automatic void set_load(int percent);
    for (int p = 0; p < PORTS; p++)
      load_percent[p] = percent;
  endfunction

  function automatic void feed_rewrite(rewrite_t job);
    logic [127:0] value;
    value = random_quad();
    value = (value & ~job.keep_mask) | (job.keep_value & job.keep_mask);
    if (job.table_code == TBL_NHG || job.table_code == TBL_ADJ) begin
      feed.push_back(write_descriptor(job.table_code, 10'(job.row), 2'd0, value[63:0]));
    end else begin
      feed.push_back(write_descriptor(job.table_code, 10'(job.row), {job.high, 1'b0}, value[63:0]));
      feed.push_back(write_descriptor(job.table_code, 10'(job.row), {job.high, 1'b1}, value[127:64]));
    end
  endfunction

  function automatic rewrite_t rewrite_job(logic [2:0] table_code, int row, bit high = 0, logic [127:0] keep_mask = '0,
                                           logic [127:0] keep_value = '0);
    rewrite_t job;
    job.table_code = table_code;
    job.row = row;
    job.high = high;
    job.keep_mask = keep_mask;
    job.keep_value = keep_value;
    return job;
  endfunction

  function automatic bit writes_pending();
    if (!model.write_idle() || script[0].size() > 0 || feed.size() > 0)
      return 1;
    return offer_valid[0] && offer_desc[0][D_KIND_HI:D_KIND_LO] == KIND_WRITE;
  endfunction

  task automatic wait_applied(int limit = 8000);
    int waited;
    waited = 0;
    while (writes_pending() && waited < limit) begin
      step();
      waited++;
    end
    if (writes_pending())
      fail($sformatf("bench: table writes still pending after %0d cycles", limit));
    step();
  endtask

  task automatic wait_frame(int frame);
    while (!running || ingress.frame != frame)
      step();
  endtask

  task automatic drain();
    int waited;
    set_load(0);
    feed.delete();
    waited = 0;
    while (waited < 20000) begin
      bit busy;
      busy = offer_valid != '0 || pending_results != 0 || !ingress.empty() || !model.write_idle();
      foreach (script[p])
        if (script[p].size() > 0)
          busy = 1;
      if (!busy)
        break;
      step();
      waited++;
    end
    if (pending_results != 0 || !ingress.empty())
      fail("bench: traffic did not drain");
    step(2 * STAGES);
  endtask

  // rst_n falls at the given fraction of a period after a rising edge and rises four edges later
  task automatic pulse_reset(real phase, int low_cycles = 4);
    if (phase < 0.25)
      phase = 0.25;
    if (phase > 0.95)
      phase = 0.95;
    #((phase - 0.2) * period_ns);
    rst_n = 0;
    reset_fall = cycle;
    reset_rise = -1;
    step(low_cycles);
    #((phase - 0.2) * period_ns);
    rst_n = 1;
    reset_rise = cycle;
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (!running && waited < 20) begin
      step();
      waited++;
    end
    if (!running)
      fail("design did not leave reset");
  endtask

  task automatic initial_reset();
    step(6);
    #(0.3 * period_ns);
    rst_n = 1;
    reset_rise = cycle;
    wait_running();
  endtask

  function automatic real random_phase();
    return 0.25 + 0.7 * real'(generator.below(1000)) / 1000.0;
  endfunction

  // full-load tables hold random words, and every entry resolves to exactly STACK_WORDS words. each list carries
  // a binding word at every position, so an entry takes its expansion by its binding position
  localparam int LOAD_TUNNELS = 4;
  localparam int LOAD_LISTS = 4;
  localparam int LOAD_EXPANSIONS = 4;
  localparam int LOAD_GROUPS = 32;
  localparam int LOAD_ADJACENCY_FIRST = 504;
  localparam int LOAD_ADJACENCIES = 16;
  localparam int LOAD_WAIT = 16000;

  int load_tunnels [$];
  int load_lists [$];
  int load_expansions [$];
  int load_groups [$];
  int load_lengths [LOAD_LISTS][LIST_WORDS];
  logic [255:0] load_list_words [LOAD_LISTS];

  function automatic void distinct_rows(ref int rows [$], input int count, input int limit);
    bit taken [int];
    rows.delete();
    while (rows.size() < count) begin
      int row;
      row = generator.below(limit);
      if (!taken.exists(row)) begin
        taken[row] = 1;
        rows.push_back(row);
      end
    end
  endfunction

  // a list position and lengths that add up to a full stack, any tunnel, and an ecmp group inside the written
  // adjacency rows, which cross from row 511 to row 0
  function automatic logic [63:0] load_entry();
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int list;
      int position;
      int list_length;
      int tunnel_length;
      int count;
      int base;
      list = generator.below(LOAD_LISTS);
      position = generator.below(LIST_WORDS);
      list_length = generator.range(position + 1, LIST_WORDS);
      tunnel_length = STACK_WORDS + 1 - list_length - load_lengths[list][position];
      if (tunnel_length < 1 || tunnel_length > TUN_WORDS)
        continue;
      count = generator.range(1, LOAD_ADJACENCIES);
      base = (LOAD_ADJACENCY_FIRST + generator.below(LOAD_ADJACENCIES - count + 1)) % 512;
      return nhg_entry(1, generator.chance(50), load_lists[list], list_length, position, 1,
                       load_tunnels[generator.below(LOAD_TUNNELS)], tunnel_length, base, count);
    end
    fail("bench: no list position gives a full stack");
    return '0;
  endfunction

  function automatic void write_load_tables();
    int shortest;
    distinct_rows(load_tunnels, LOAD_TUNNELS, ROWS);
    distinct_rows(load_lists, LOAD_LISTS, 512);
    distinct_rows(load_expansions, LOAD_EXPANSIONS, ROWS);
    distinct_rows(load_groups, LOAD_GROUPS, 1024);
    shortest = STACK_WORDS + 1 - TUN_WORDS - LIST_WORDS;
    if (shortest < 1)
      shortest = 1;

    for (int i = 0; i < LOAD_ADJACENCIES; i++)
      write_adjacency((LOAD_ADJACENCY_FIRST + i) % 512, random_double());
    foreach (load_tunnels[i])
      write_tunnel(load_tunnels[i], random_quad());
    foreach (load_expansions[i])
      write_expansion(load_expansions[i], random_words());
    for (int i = 0; i < LOAD_LISTS; i++) begin
      load_list_words[i] = random_words();
      for (int k = 0; k < LIST_WORDS; k++) begin
        load_lengths[i][k] = generator.range(shortest, EXP_WORDS);
        load_list_words[i][WORD_W * k +: B_ELEN_HI + 1] =
          12'(binding_word(load_expansions[generator.below(LOAD_EXPANSIONS)], load_lengths[i][k]));
      end
      write_list(load_lists[i], load_list_words[i]);
    end
    foreach (load_groups[i])
      write_nhg(load_groups[i], load_entry());
  endfunction

  // rewrites cycle over the tables. an nhg row takes a new entry, and a list keeps its binding fields
  function automatic rewrite_t load_rewrite(int index);
    int list;
    bit high;
    logic [127:0] keep;
    case (index % 8)
      0, 4: return rewrite_job(TBL_NHG, load_groups[generator.below(LOAD_GROUPS)], 0, '1, 128'(load_entry()));
      1: return rewrite_job(TBL_TUN, load_tunnels[generator.below(LOAD_TUNNELS)]);
      2, 6: begin
        list = generator.below(LOAD_LISTS);
        high = index % 8 == 6;
        keep = '0;
        for (int k = 0; k < 4; k++)
          keep[WORD_W * k +: B_ELEN_HI + 1] = '1;
        return rewrite_job(TBL_LIST, load_lists[list], high, keep, load_list_words[list][128 * high +: 128]);
      end
      3: return rewrite_job(TBL_ADJ, (LOAD_ADJACENCY_FIRST + generator.below(LOAD_ADJACENCIES)) % 512);
      default: return rewrite_job(TBL_EXP, load_expansions[generator.below(LOAD_EXPANSIONS)], index % 8 == 7);
    endcase
  endfunction

  task automatic load_targets();
    write_load_tables();
    wait_applied(LOAD_WAIT);
    foreach (load_groups[i])
      add_target(load_groups[i]);
  endtask

  // tests

  task automatic test_workload();
    int rewrites;
    int frames;
    int frame_results [SLICES];
    int lowest;
    longint start_ns;
    int slots_before;
    int used_before;

    initial_reset();
    load_targets();
    rewrites = 0;
    require_full_stack = 1;
    set_load(100);

    // fill the pipeline, then count whole frames
    wait_frame(FRAME - 1);
    step();
    start_ns = longint'($realtime);
    slots_before = slots_seen;
    used_before = slots_used;
    lowest = 1 << 30;
    frames = 12;
    traffic_window = 1;
    for (int f = 0; f < frames; f++) begin
      foreach (frame_results[s])
        frame_results[s] = 0;
      for (int c = 0; c < FRAME; c++) begin
        if (feed.size() < 4) begin
          feed_rewrite(load_rewrite(rewrites));
          rewrites++;
        end
        step();
        for (int s = 0; s < SLICES; s++)
          if (res_valid[s] === 1'b1)
            frame_results[s]++;
      end
      foreach (frame_results[s])
        if (frame_results[s] < lowest)
          lowest = frame_results[s];
    end
    traffic_window = 0;
    if (slots_used - used_before != slots_seen - slots_before)
      fail($sformatf("workload used %0d of %0d write slots", slots_used - used_before, slots_seen - slots_before));
    if (short_stacks != 0)
      fail($sformatf("bench: %0d workload lookups were not expanded to %0d words", short_stacks, STACK_WORDS));
    $display("FIGURE lookups_per_128 %0d", lowest);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE full_load_start_ns %0d", start_ns);
    $display("FIGURE full_load_end_ns %0d", longint'($realtime));
    require_full_stack = 0;
  endtask

  // the workload's entries at a quarter of its lookup rate and a quarter of its write slots
  task automatic test_load25();
    int rewrites;

    initial_reset();
    load_targets();
    rewrites = 0;
    require_full_stack = 1;

    // a quarter of the eight slices' rate is two lookups a cycle, so each port offers one in eight
    set_load(13);
    traffic_window = 1;
    for (int c = 0; c < 14 * FRAME; c++) begin
      if (feed.size() == 0 && c % (4 * FRAME) == 0) begin
        feed_rewrite(load_rewrite(rewrites));
        rewrites++;
      end
      step();
    end
    traffic_window = 0;
    if (short_stacks != 0)
      fail($sformatf("bench: %0d load25 lookups were not expanded to %0d words", short_stacks, STACK_WORDS));
    require_full_stack = 0;
    for (int s = 0; s < SLICES; s++)
      $display("load25: slice %0d returned %0d results", s, results_per_slice[s]);
  endtask

  // the workload's tables, then the clock alone for longer than the full-load window
  task automatic test_idle();
    initial_reset();
    load_targets();
    step(14 * FRAME);
  endtask

  // one versioning check: lookups on every port before, during and after the slot that applies an nhg word
  task automatic version_probe(int group, logic [63:0] entry);
    longint slot_cycle;
    bit old_srv6;
    bit new_srv6;
    int checked;
    old_srv6 = model.memory[group / ROWS][group % ROWS][N_SRV6];
    new_srv6 = entry[N_SRV6];
    if (old_srv6 == new_srv6)
      fail("bench: version probe needs a change of the srv6 flag");
    wait_frame(10);
    write_nhg(group, entry);
    wait_frame(FRAME - 12);
    for (int p = 0; p < PORTS; p++)
      repeat (12)
        send(p, lookup_descriptor(GROUP_W'(group), 16'(generator.word())));
    slot_cycle = cycle + 12;
    checked = 0;
    for (int c = 0; c < 40; c++) begin
      step();
      for (int s = 0; s < SLICES; s++) begin
        logic [RES_W-1:0] seen;
        longint grant;
        bit expected_srv6;
        if (res_valid[s] !== 1'b1)
          continue;
        seen = res_data[RES_W * s +: RES_W];
        grant = cycle - GRANT_TO_RESULT;
        expected_srv6 = grant > slot_cycle ? new_srv6 : old_srv6;
        if (seen[RES_FLAGS_LO + FLAG_SRV6] !== expected_srv6)
          fail($sformatf("version: lookup granted %0d, slot %0d, slice %0d sees srv6 %b", grant, slot_cycle, s,
                         seen[RES_FLAGS_LO + FLAG_SRV6]));
        checked++;
      end
    end
    if (last_pop_cycle != slot_cycle)
      fail($sformatf("bench: version probe slot expected at %0d, word applied at %0d", slot_cycle, last_pop_cycle));
    if (checked < 8 * 12)
      fail($sformatf("version probe checked only %0d results", checked));
  endtask

  // every target on every slice within a burst of all ports
  task automatic burst_all_slices(int cycles);
    bit seen [64][SLICES];
    int missing;
    foreach (seen[t, s])
      seen[t][s] = 0;
    set_load(100);
    for (int c = 0; c < cycles + GRANT_TO_RESULT + 2; c++) begin
      if (c == cycles)
        set_load(0);
      step();
      for (int s = 0; s < SLICES; s++)
        if (res_valid[s] === 1'b1)
          for (int t = 0; t < targets.size(); t++)
            if (returned_group(s) == targets[t].group)
              seen[t][s] = 1;
    end
    missing = 0;
    for (int t = 0; t < targets.size(); t++)
      for (int s = 0; s < SLICES; s++)
        if (!seen[t][s])
          missing++;
    if (missing != 0)
      fail($sformatf("bench: burst missed %0d of %0d target and slice pairs", missing, targets.size() * SLICES));
  endtask

  // the group of the lookup just returned on a slice, from the tag
  int group_of_tag [logic [TAG_W-1:0]];

  function automatic int returned_group(int slice);
    logic [TAG_W-1:0] tag;
    tag = res_data[RES_W * slice + RES_TAG_LO +: TAG_W];
    if (group_of_tag.exists(tag))
      return group_of_tag[tag];
    return -1;
  endfunction

  always @(cycle_done)
    for (int p = 0; p < PORTS; p++)
      if (accepted_now[p] && accepted_desc[p][D_KIND_HI:D_KIND_LO] == KIND_LOOKUP)
        group_of_tag[accepted_desc[p][D_TAG_HI:D_TAG_LO]] = accepted_desc[p][D_GROUP_HI:D_GROUP_LO];

  task automatic test_writes();
    localparam int LIST_A = 'h0A5;
    localparam int LIST_B = 'h13C;
    localparam int LIST_C = 'h155;
    localparam int TUNNEL_A = 'hFF;
    localparam int TUNNEL_C = 'h55;
    localparam int EXPANSION = 'h5A;
    localparam int GROUP_ONES = 'h000;
    localparam int GROUP_TUNNEL = 'h1A5;
    localparam int GROUP_BIND = 'h2C3;
    localparam int GROUP_ALTERNATE = 'h3FF;
    localparam logic [63:0] ONES = '1;
    localparam logic [63:0] ALTERNATE = 64'hAAAA_AAAA_AAAA_AAAA;
    localparam logic [63:0] ALTERNATE_LOW = 64'h5555_5555_5555_5555;
    logic [255:0] list;
    logic [255:0] alternate_words;

    initial_reset();
    alternate_words = {2{ALTERNATE_LOW, ALTERNATE}};

    // all-ones entries
    write_adjacency(0, ONES);
    write_adjacency('h1FF, ALTERNATE_LOW);
    write_tunnel(TUNNEL_A, '1);
    write_list(LIST_A, '1);
    list = alternate_words;
    list[31:0] = binding_word(EXPANSION, 8, 20'hAAAAA);
    write_list(LIST_B, list);
    write_expansion(EXPANSION, '1);
    write_nhg(GROUP_ONES, ONES);
    write_nhg(GROUP_TUNNEL, nhg_entry(1, 0, LIST_A, 8, 0, 0, TUNNEL_A, 4, 0, 1));
    write_nhg(GROUP_BIND, nhg_entry(1, 1, LIST_B, 8, 0, 1, 0, 0, 'h1FF, 1));
    write_nhg(GROUP_ALTERNATE, ALTERNATE_LOW);
    wait_applied();

    // all-ones group: count 16 from base 511, hashes with member 1 reach adjacency 0
    add_target(GROUP_ONES, 'h0001, 'h0001);
    add_target(GROUP_ONES, 'hFFF1, 'hFFF1);
    add_target(GROUP_TUNNEL);
    add_target(GROUP_BIND);
    add_target(GROUP_ALTERNATE, 'd6, 'd6);
    burst_all_slices(48);

    // alternating values that clear bits, written at a quarter load
    set_load(25);
    write_adjacency(0, ALTERNATE);
    write_adjacency('h1FF, ALTERNATE);
    write_tunnel(TUNNEL_A, alternate_words[127:0]);
    write_list(LIST_A, alternate_words);
    write_expansion(EXPANSION, ~alternate_words);
    write_nhg(GROUP_TUNNEL, nhg_entry(1, 0, LIST_B, 8, 0, 0, TUNNEL_A, 4, 0, 1));
    list = random_words();
    list[WORD_W * 2 +: WORD_W] = binding_word(EXPANSION, 0, 20'h55555);
    write_list(LIST_C, list);
    write_tunnel(TUNNEL_C, random_quad());
    write_adjacency('h155, random_double());
    write_nhg(GROUP_ALTERNATE, ALTERNATE);
    wait_applied();
    if (model.memory[GROUP_TUNNEL / ROWS][GROUP_TUNNEL % ROWS][N_PTR_HI:N_PTR_LO] != LIST_B)
      fail("bench: pointer rewrite not in the model");
    set_load(0);
    targets.delete();
    add_target(GROUP_ONES, 'h0001, 'h0001);
    add_target(GROUP_TUNNEL);
    add_target(GROUP_BIND);
    add_target(GROUP_ALTERNATE, 'd6, 'd6);
    burst_all_slices(48);

    // a lookup and a write to one entry on both sides of a slot
    version_probe(GROUP_BIND, nhg_entry(1, 0, LIST_B, 8, 0, 1, 0, 0, 'h1FF, 1));
    version_probe(GROUP_TUNNEL, nhg_entry(1, 1, LIST_A, 8, 0, 0, TUNNEL_A, 4, 0, 1));
  endtask

  task automatic test_port0();
    localparam int GROUP = 'h044;
    int low_full;
    int low_other;
    int port0_lookups;
    logic [63:0] entry;

    initial_reset();
    write_adjacency(3, random_double());
    write_half(TBL_LIST, 'h010, 0, random_quad());
    write_nhg(GROUP, nhg_entry(1, 0, 'h010, 4, 0, 0, 0, 0, 3, 1));
    write_nhg('h2F0, '0);
    wait_applied();
    add_target(GROUP);
    add_target('h2F0);

    // back-to-back replacements right after a slot, port 0 interleaving lookups
    set_load(50);
    load_percent[0] = 0;
    wait_frame(1);
    for (int r = 0; r < 3; r++) begin
      logic [255:0] words;
      words = random_words();
      for (int part = 0; part < 4; part++) begin
        send(0, write_descriptor(TBL_LIST, 10'(9'h011 + r), 2'(part), words[64 * part +: 64]));
        send(0, lookup_descriptor(GROUP_W'(GROUP), 16'(generator.word())));
      end
      send(0, write_descriptor(TBL_NHG, 10'(GROUP), 2'd0, nhg_entry(1, r % 2, 9'h011 + r, 8, 0, 0, 0, 0, 3, 1)));
      send(0, lookup_descriptor(GROUP_W'(GROUP), 16'(generator.word())));
    end
    low_full = 0;
    low_other = 0;
    while (writes_pending() || script[0].size() > 0) begin
      if (script[0].size() == 0)
        send(0, lookup_descriptor(GROUP_W'(GROUP), 16'(generator.word())));
      step();
      if (running && ready_seen[0] === 1'b0 && queue0_now < 2) begin
        if (buffer_now == WBUF_WORDS || (buffer_now == WBUF_WORDS - 1 && input_now))
          low_full++;
        else
          low_other++;
      end
    end
    if (low_full == 0)
      fail("ing_ready[0] never dropped while the write buffer was full");
    if (low_other != 0)
      fail($sformatf("ing_ready[0] low for %0d cycles with room in its queue and buffer", low_other));
    wait_applied();

    // one normal update at line rate on all ports
    set_load(100);
    wait_frame(20);
    write_half(TBL_LIST, 'h014, 0, random_quad());
    write_half(TBL_LIST, 'h014, 1, random_quad());
    entry = nhg_entry(1, 1, 'h014, 8, 0, 0, 0, 0, 3, 1);
    write_nhg(GROUP, entry);
    low_other = 0;
    port0_lookups = 0;
    while (ingress.frame != FRAME - 1) begin
      step();
      if (ready_seen[0] === 1'b0 && queue0_now < 2)
        low_other++;
      if (accepted_now[0] && accepted_desc[0][D_KIND_HI:D_KIND_LO] == KIND_LOOKUP)
        port0_lookups++;
    end
    if (model.buffer.size() != 3)
      fail($sformatf("bench: %0d words pending before the slot, expected the whole update", model.buffer.size()));
    if (low_other != 0)
      fail($sformatf("ing_ready[0] low for %0d cycles while one update was pending", low_other));
    if (port0_lookups < 30)
      fail($sformatf("port 0 accepted only %0d lookups while an update was pending", port0_lookups));
    wait_applied();
    step(64);
  endtask

  task automatic test_pairing();
    localparam int GROUP = 'h0F0;
    localparam int LIST = 'h0C8;
    localparam int EXPANSION = 'h99;
    localparam int TUNNEL = 'h77;
    localparam int ADJACENCY = 'h1F0;
    logic [255:0] list;
    logic [127:0] list_low;
    logic [127:0] list_high;
    logic [127:0] expansion_low;
    logic [127:0] tunnel;
    logic [63:0] adjacency;
    logic [63:0] data;
    int rows [5] = '{GROUP, LIST, EXPANSION, TUNNEL, ADJACENCY};

    initial_reset();
    list = random_words();
    list[WORD_W * 7 +: WORD_W] = binding_word(EXPANSION, 8, 20'(generator.word()));
    write_adjacency(ADJACENCY, random_double());
    write_tunnel(TUNNEL, random_quad());
    write_list(LIST, list);
    write_expansion(EXPANSION, random_words());
    write_nhg(GROUP, nhg_entry(1, 0, LIST, 8, 7, 1, TUNNEL, 1, ADJACENCY, 1));
    wait_applied();
    add_target(GROUP);
    list_low = model.memory[int'(SEL_LIST0)][LIST % ROWS];
    list_high = model.memory[int'(SEL_LIST0) + 1][LIST % ROWS];
    expansion_low = model.memory[int'(SEL_EXP_LO)][EXPANSION];
    tunnel = model.memory[int'(SEL_TUN)][TUNNEL];
    adjacency = model.memory[int'(SEL_ADJ0) + 1][ADJACENCY % ROWS];

    // reset between the two halves, well clear of the last slot
    set_load(30);
    step(2 * STAGES);
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd0, random_double()));
    while (script[0].size() > 0 || offer_valid[0])
      step();
    step(2);
    pulse_reset(random_phase());
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd1, random_double()));
    wait_running();
    step(8);

    // an even half followed by a non-matching write
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd0, random_double()));
    write_nhg('h301, nhg_entry(0, 0, 0, 0, 0, 0, 0, 0, 0, 1));
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd1, random_double()));

    // an odd half alone, and odd halves that match the table, row or part only partly
    send(0, write_descriptor(TBL_EXP, 10'(EXPANSION), 2'd3, random_double()));
    send(0, write_descriptor(TBL_EXP, 10'(LIST) % ROWS, 2'd2, random_double()));
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd3, random_double()));
    send(0, write_descriptor(TBL_LIST, 10'(LIST) + 256, 2'd0, random_double()));
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd1, random_double()));
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd0, random_double()));
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd3, random_double()));

    // an even half, a lookup and the odd half pair up
    data = random_double();
    send(0, write_descriptor(TBL_EXP, 10'(EXPANSION), 2'd0, data));
    send(0, lookup_descriptor(GROUP_W'(GROUP), 16'h1234));
    expansion_low = {random_double(), data};
    send(0, write_descriptor(TBL_EXP, 10'(EXPANSION), 2'd1, expansion_low[127:64]));

    // a second even half replaces the first
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd2, random_double()));
    data = random_double();
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd2, data));
    list_high = {binding_word(EXPANSION, 8, 20'(generator.word())), generator.word(), data};
    send(0, write_descriptor(TBL_LIST, 10'(LIST), 2'd3, list_high[127:64]));

    // a held half dropped by a discarded descriptor
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd0, random_double()));
    send(0, write_descriptor(3'd5, TUNNEL, 2'd1, random_double()));
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd1, random_double()));

    // out-of-range rows and parts, reserved table codes
    send(0, write_descriptor(TBL_LIST, 10'(LIST) + 512, 2'd0, random_double()));
    send(0, write_descriptor(TBL_LIST, 10'(LIST) + 512, 2'd1, random_double()));
    send(0, write_descriptor(TBL_EXP, 10'(EXPANSION) + 256, 2'd0, random_double()));
    send(0, write_descriptor(TBL_EXP, 10'(EXPANSION) + 256, 2'd1, random_double()));
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL) + 256, 2'd0, random_double()));
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL) + 256, 2'd1, random_double()));
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd2, random_double()));
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd3, random_double()));
    send(0, write_descriptor(TBL_ADJ, 10'(ADJACENCY) + 512, 2'd0, random_double()));
    send(0, write_descriptor(TBL_ADJ, 10'(ADJACENCY), 2'd1, random_double()));
    send(0, write_descriptor(TBL_NHG, 10'(GROUP), 2'd1, random_double()));
    send(0, write_descriptor(TBL_NHG, 10'(GROUP), 2'd2, random_double()));
    for (int code = 5; code < 8; code++) begin
      send(0, write_descriptor(3'(code), 10'(GROUP), 2'd0, random_double()));
      foreach (rows[i])
        for (int part = 0; part < 4; part++)
          send(0, write_descriptor(3'(code), 10'(rows[i]), 2'(part), random_double()));
    end

    // writes on other ports and reserved kinds on every port
    for (int p = 1; p < PORTS; p++) begin
      send(p, write_descriptor(TBL_NHG, 10'(GROUP), 2'd0, random_double()));
      send(p, write_descriptor(TBL_LIST, 10'(LIST), 2'd0, random_double()));
      send(p, write_descriptor(TBL_LIST, 10'(LIST), 2'd1, random_double()));
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [DESC_W-1:0] desc;
      desc = lookup_descriptor(GROUP_W'(GROUP), 16'h0);
      desc[D_KIND_HI:D_KIND_LO] = 2'd2;
      send(p, desc);
      desc[D_KIND_HI:D_KIND_LO] = 2'd3;
      send(p, desc);
    end
    wait_applied();

    // the model must hold exactly the words that paired
    if (model.memory[int'(SEL_LIST0)][LIST % ROWS] !== list_low)
      fail("bench: model changed the low list word");
    if (model.memory[int'(SEL_LIST0) + 1][LIST % ROWS] !== list_high)
      fail("bench: model holds the wrong high list word");
    if (model.memory[int'(SEL_EXP_LO)][EXPANSION] !== expansion_low)
      fail("bench: model holds the wrong low expansion word");
    if (model.memory[int'(SEL_TUN)][TUNNEL] !== tunnel)
      fail("bench: model changed the tunnel word");
    if (model.memory[int'(SEL_ADJ0) + 1][ADJACENCY % ROWS][63:0] !== adjacency)
      fail("bench: model changed the adjacency word");
    set_load(0);
    burst_all_slices(32);
  endtask

  task automatic test_resolve();
    localparam int BASE = 505;
    localparam int TUNNEL = 'h10;
    localparam int LIST = 'h020;
    localparam int SHORT_LIST = 'h180;
    localparam int EXPANSION = 'h30;
    logic [255:0] list;
    logic [255:0] short_list;
    logic [63:0] entries [$];
    bit targeted [32];
    int listed;
    int group;

    initial_reset();
    foreach (targeted[i])
      targeted[i] = 0;

    // tables that the entries below share
    for (int i = 0; i < 16; i++)
      write_adjacency((BASE + i) % 512, random_double());
    write_tunnel(TUNNEL, random_quad());
    list = random_words();
    list[WORD_W * 0 +: WORD_W] = binding_word(EXPANSION, 8, 20'(generator.word()));
    list[WORD_W * 1 +: WORD_W] = binding_word(EXPANSION, 1, 20'(generator.word()));
    list[WORD_W * 3 +: WORD_W] = binding_word(EXPANSION, 0, 20'(generator.word()));
    list[WORD_W * 5 +: WORD_W] = binding_word(EXPANSION, 9, 20'(generator.word()));
    list[WORD_W * 7 +: WORD_W] = binding_word(EXPANSION, 5, 20'(generator.word()));
    write_list(LIST, list);
    short_list = random_words();
    short_list[WORD_W * 1 +: WORD_W] = binding_word(EXPANSION, 4, 20'(generator.word()));
    write_half(TBL_LIST, SHORT_LIST, 0, short_list[127:0]);
    write_expansion(EXPANSION, random_words());

    // one entry per corner, with ecmp counts 1 to 16 from a base that wraps past 511
    entries.push_back(nhg_entry(1, 0, LIST, 0, 0, 0, TUNNEL, 0, BASE, 1));
    entries.push_back(nhg_entry(1, 1, LIST, 0, 0, 0, TUNNEL, 4, BASE, 2));
    entries.push_back(nhg_entry(1, 0, LIST, 8, 0, 0, TUNNEL, 0, BASE, 3));
    entries.push_back(nhg_entry(1, 1, LIST, 8, 0, 1, TUNNEL, 4, BASE, 4));
    entries.push_back(nhg_entry(1, 0, LIST, 8, 0, 1, TUNNEL, 1, BASE, 5));
    entries.push_back(nhg_entry(1, 1, LIST, 8, 7, 1, TUNNEL, 2, BASE, 6));
    entries.push_back(nhg_entry(1, 0, LIST, 4, 3, 1, TUNNEL, 3, BASE, 7));
    entries.push_back(nhg_entry(1, 1, LIST, 8, 5, 1, TUNNEL, 0, BASE, 8));
    entries.push_back(nhg_entry(1, 1, LIST, 2, 0, 0, TUNNEL, 5, BASE, 9));
    entries.push_back(nhg_entry(1, 0, LIST, 9, 0, 0, TUNNEL, 1, BASE, 10));
    entries.push_back(nhg_entry(1, 1, LIST, 4, 4, 1, TUNNEL, 1, BASE, 11));
    entries.push_back(nhg_entry(0, 1, LIST, 8, 0, 1, TUNNEL, 4, BASE, 12));
    entries.push_back(nhg_entry(1, 0, SHORT_LIST, 2, 1, 1, TUNNEL, 4, BASE, 13));
    entries.push_back(nhg_entry(1, 1, LIST, 8, 7, 1, TUNNEL, 4, BASE, 14));
    entries.push_back(nhg_entry(1, 0, LIST, 8, 1, 1, TUNNEL, 4, BASE, 15));
    entries.push_back(nhg_entry(1, 1, LIST, 8, 7, 0, TUNNEL, 4, BASE, 16));
    entries.push_back(nhg_entry(1, 0, LIST, 1, 0, 1, TUNNEL, 0, BASE, 16));
    entries.push_back(nhg_entry(1, 0, LIST, 8, 0, 1, TUNNEL, 2, BASE, 1));
    entries.push_back(nhg_entry(1, 1, LIST, 15, 7, 1, TUNNEL, 7, BASE, 16));
    entries.push_back(nhg_entry(1, 0, LIST, 0, 0, 1, TUNNEL, 4, BASE, 3));
    entries.push_back(nhg_entry(1, 0, LIST, 4, 3, 1, TUNNEL, 0, BASE, 1));

    // groups spread over the four banks, each looked up from the slot that writes it
    foreach (entries[i])
      write_nhg(i * 53 % 1024, entries[i]);
    listed = entries.size();
    set_load(60);
    while (listed > 0) begin
      step();
      foreach (entries[i]) begin
        group = i * 53 % 1024;
        if (model.written[group / ROWS][group % ROWS] && !targeted[i]) begin
          targeted[i] = 1;
          add_target(group);
          listed--;
        end
      end
    end
    step(3 * FRAME);

    table_sweep(BASE);
  endtask

  // rows 0 and 255 and every row with a single address bit set, in every macro, hold distinct data. each
  // shape below resolves twice, once from each half of a sweep row pair whose words are complements
  localparam int SWEEP_ROWS = 10;
  localparam int SHAPES = 27;
  localparam int SWEEP_GROUPS = 40;

  typedef struct {
    int list_length;
    bit binding_valid;
    int binding_position;
    int expansion_length;
    int tunnel_length;
    int list;
  } chain_shape_t;

  chain_shape_t shapes [SHAPES] = '{
    // a full expansion at every binding position
    '{8, 1, 0, 8, 1, 0},
    '{8, 1, 1, 8, 0, 0},
    '{8, 1, 2, 8, 1, 1},
    '{8, 1, 3, 8, 0, 2},
    '{8, 1, 4, 8, 1, 3},
    '{8, 1, 5, 8, 0, 4},
    '{8, 1, 6, 8, 1, 5},
    '{8, 1, 7, 8, 0, 6},
    // the list tail moved by every shorter expansion, behind the longest tunnel that fits
    '{8, 1, 0, 0, 4, 1},
    '{8, 1, 0, 1, 4, 2},
    '{8, 1, 0, 2, 4, 3},
    '{8, 1, 0, 3, 4, 4},
    '{8, 1, 0, 4, 4, 5},
    '{8, 1, 0, 5, 4, 6},
    '{8, 1, 0, 6, 3, 7},
    '{8, 1, 0, 7, 2, 8},
    // plain, short and one word too long
    '{6, 0, 0, 0, 1, 7},
    '{5, 1, 4, 8, 3, 8},
    '{7, 1, 6, 8, 2, 9},
    '{8, 1, 2, 8, 2, 9},
    // short lists at the enable thresholds, on binding words that the shapes above set
    '{1, 0, 0, 0, 0, 1},
    '{1, 1, 0, 1, 2, 2},
    '{2, 0, 0, 0, 4, 3},
    '{3, 1, 1, 8, 0, 0},
    '{4, 1, 3, 8, 1, 2},
    '{0, 0, 0, 0, 3, 4},
    '{0, 0, 0, 0, 0, 5}
  };

  int sweep_counts [11] = '{3, 6, 12, 5, 7, 9, 10, 11, 13, 14, 15};

  typedef struct {
    int group;
    int hash;
  } probe_t;

  function automatic probe_t probe(int group, int hash);
    probe_t value;
    value.group = group;
    value.hash = hash;
    return value;
  endfunction

  function automatic int sweep_row(int index);
    if (index == 0)
      return 0;
    if (index == SWEEP_ROWS - 1)
      return ROWS - 1;
    return 1 << (index - 1);
  endfunction

  // entry 2c + t is shape c on twin t, with its group on bank entry % 4. the first entries take the nhg sweep
  // rows, and the rest rows outside the sweep
  function automatic int sweep_group(int entry);
    if (entry < SWEEP_GROUPS)
      return entry % 4 * ROWS + sweep_row(entry / 4);
    return entry % 4 * ROWS + 'h30 + entry;
  endfunction

  // counts 2 to 16 across the wrap past 511, then single members on the other adjacency rows
  function automatic void sweep_ecmp(int entry, int ecmp_base, output int count, output int base);
    count = 1;
    base = ecmp_base;
    if (entry < 15)
      count = entry + 2;
    else if (entry < 20)
      base = sweep_row(entry - 15 + 5);
    else if (entry < 29)
      base = ROWS + sweep_row(entry - 20);
    else
      count = sweep_counts[(entry - 29) % 11];
  endfunction

  function automatic logic [63:0] sweep_entry(int entry, int ecmp_base);
    chain_shape_t shape;
    int twin;
    int count;
    int base;
    shape = shapes[entry / 2];
    twin = entry % 2;
    sweep_ecmp(entry, ecmp_base, count, base);
    return nhg_entry(1, entry / 2 % 2, twin * ROWS + sweep_row(shape.list), shape.list_length, shape.binding_position,
                     shape.binding_valid, sweep_row(2 * (entry / 2 % 5) + twin), shape.tunnel_length, base, count);
  endfunction

  // each probe goes to every slice: the odd port of each pair offers it in the same cycle, and being alone
  // in its pair it is primary, so pair i reaches slice i
  task automatic broadcast(probe_t probes [$]);
    logic [SLICES-1:0] seen [int];
    int missing;
    int waited;
    set_load(0);
    foreach (probes[n]) begin
      seen[probes[n].group] = '0;
      for (int i = 0; i < PAIRS; i++)
        send(2 * i + 1, lookup_descriptor(GROUP_W'(probes[n].group), HASH_W'(probes[n].hash)));
    end
    waited = 0;
    while ((offer_valid != '0 || script_busy() || pending_results != 0) && waited < 20000) begin
      step();
      waited++;
      for (int s = 0; s < SLICES; s++)
        if (res_valid[s] === 1'b1 && seen.exists(returned_group(s)))
          seen[returned_group(s)][s] = 1;
    end
    missing = 0;
    foreach (seen[group])
      missing += SLICES - $countones(seen[group]);
    if (missing != 0)
      fail($sformatf("bench: broadcast missed %0d of %0d group and slice pairs", missing, seen.num() * SLICES));
  endtask

  // a word rewritten with its own value
  function automatic void rewrite_in_place(int sel, int address);
    logic [WDATA_W-1:0] word;
    int list;
    word = model.memory[sel][address];
    list = sel - int'(SEL_LIST0);
    if (sel < int'(SEL_LIST0))
      write_nhg(sel * ROWS + address, word[63:0]);
    else if (sel < int'(SEL_EXP_LO))
      write_half(TBL_LIST, list / 2 * ROWS + address, list % 2, word);
    else if (sel < int'(SEL_TUN))
      write_half(TBL_EXP, address, sel - int'(SEL_EXP_LO), word);
    else if (sel == int'(SEL_TUN))
      write_half(TBL_TUN, address, 0, word);
    else
      write_adjacency((sel - int'(SEL_ADJ0)) * ROWS + address, word[63:0]);
  endfunction

  task automatic table_sweep(int ecmp_base);
    logic [255:0] lists [2][SWEEP_ROWS];
    logic [255:0] expansions [SWEEP_ROWS];
    logic [127:0] tunnels [SWEEP_ROWS];
    logic [LIST_WORDS-1:0] bound [SWEEP_ROWS];
    probe_t probes [$];
    int count;
    int base;

    set_load(0);

    // complemented twins
    for (int i = 0; i < SWEEP_ROWS; i += 2) begin
      expansions[i] = random_words();
      expansions[i + 1] = ~expansions[i];
      tunnels[i] = random_quad();
      tunnels[i + 1] = ~tunnels[i];
    end
    for (int i = 0; i < SWEEP_ROWS; i++) begin
      lists[0][i] = random_words();
      lists[1][i] = ~lists[0][i];
    end

    // binding words, set by the first shape on each
    foreach (bound[i])
      bound[i] = '0;
    foreach (shapes[c])
      if (shapes[c].binding_valid && !bound[shapes[c].list][shapes[c].binding_position]) begin
        bound[shapes[c].list][shapes[c].binding_position] = 1;
        for (int t = 0; t < 2; t++)
          lists[t][shapes[c].list][WORD_W * shapes[c].binding_position +: B_ELEN_HI + 1] =
            12'(binding_word(sweep_row(2 * (c % 5) + t), shapes[c].expansion_length));
      end

    // all rows first, then every one read back
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < SWEEP_ROWS; i++)
        write_adjacency(b * ROWS + sweep_row(i), random_double());
    for (int i = 0; i < SWEEP_ROWS; i++)
      write_tunnel(sweep_row(i), tunnels[i]);
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < SWEEP_ROWS; i++)
        write_list(t * ROWS + sweep_row(i), lists[t][i]);
    for (int k = 0; k < 2 * SHAPES; k++)
      write_nhg(sweep_group(k), sweep_entry(k, ecmp_base));
    for (int i = 0; i < SWEEP_ROWS; i++)
      write_expansion(sweep_row(i), expansions[i]);
    wait_applied(20000);

    // every ecmp residue from low, high and random hashes
    for (int k = 0; k < 2 * SHAPES; k++) begin
      sweep_ecmp(k, ecmp_base, count, base);
      for (int r = 0; r < count; r++) begin
        probes.push_back(probe(sweep_group(k), r));
        probes.push_back(probe(sweep_group(k), 'hFFFF - ('hFFFF - r) % count));
        probes.push_back(probe(sweep_group(k), r + count * generator.below('h10000 / count)));
      end
    end
    broadcast(probes);

    // a slice keeps the select and address of its last write. after one to row 255 of each macro, lookups
    // of the other rows must still read their own
    for (int sel = 0; sel < MACROS; sel++) begin
      rewrite_in_place(sel, ROWS - 1);
      wait_applied();
      probes.delete();
      for (int k = 0; k < 2 * SHAPES; k++)
        probes.push_back(probe(sweep_group(k), generator.below('h10000)));
      broadcast(probes);
    end
  endtask

  task automatic test_fairness();
    localparam int GROUP = 'h0AA;
    int trials;

    initial_reset();
    write_adjacency(7, random_double());
    write_nhg(GROUP, nhg_entry(1, 0, 0, 0, 0, 0, 0, 0, 7, 1));
    wait_applied();
    add_target(GROUP);

    // contention on every port across three slots
    set_load(100);
    step(3 * FRAME);
    set_load(0);
    drain();

    // k requests in an uncongested cycle take slices 0 to k-1 with latency 13
    trials = 0;
    for (int k = 1; k < SLICES; k++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        bit [PORTS-1:0] ports;
        logic [TAG_W-1:0] tags [$];
        longint accepted;
        while (ingress.frame >= FRAME - 20)
          step();
        ports = '0;
        while ($countones(ports) < k)
          ports[generator.below(PORTS)] = 1;
        for (int p = 0; p < PORTS; p++)
          if (ports[p])
            send(p, lookup_descriptor(GROUP_W'(GROUP), 16'(generator.word())));
        step();
        accepted = cycle;
        if ((accepted_now & ports) != ports)
          fail($sformatf("uncongested burst: ports %04h offered, %04h accepted", ports, accepted_now));
        for (int p = 0; p < PORTS; p++)
          if (ports[p])
            tags.push_back(accepted_desc[p][D_TAG_HI:D_TAG_LO]);
        step(LATENCY_MIN);
        if (res_valid !== SLICES'((1 << k) - 1))
          fail($sformatf("%0d requests from ports %04h returned on slices %08b after 13 cycles", k, ports, res_valid));
        for (int s = 0; s < k; s++) begin
          logic [TAG_W-1:0] tag;
          bit found;
          tag = res_data[RES_W * s + RES_TAG_LO +: TAG_W];
          found = 0;
          foreach (tags[i])
            if (tags[i] == tag)
              found = 1;
          if (!found)
            fail($sformatf("uncongested burst: slice %0d returned tag 0x%07h", s, tag));
        end
        trials++;
        step(4);
      end
    end
    if (trials != 21)
      fail("bench: uncongested trials incomplete");

    // every route from a port to a slice, twice, with the pair priorities turned in between
    for (int round = 0; round < 2; round++) begin
      route_primaries(GROUP);
      route_secondaries(GROUP);
      route_burst(GROUP, '1, 1);
    end
  endtask

  // ports offering together, clear of the write slot
  task automatic route_burst(int group, bit [PORTS-1:0] ports, int repeats);
    while (ingress.frame > FRAME - 4 - repeats)
      step();
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        repeat (repeats)
          send(p, lookup_descriptor(GROUP_W'(group), 16'(generator.word())));
    step();
    while (offer_valid != '0 || script_busy())
      step();
  endtask

  function automatic bit script_busy();
    foreach (script[p])
      if (script[p].size() > 0)
        return 1;
    return 0;
  endfunction

  // the primary of pair i reaches slice s when s pairs below it request
  task automatic route_primaries(int group);
    for (int i = 0; i < PAIRS; i++)
      for (int s = 0; s <= i; s++)
        for (int odd = 0; odd < 2; odd++) begin
          bit [PORTS-1:0] ports;
          ports = '0;
          for (int below = 0; below < s; below++)
            ports[2 * below + generator.below(2)] = 1;
          ports[2 * i + odd] = 1;
          route_burst(group, ports, 4);
        end
  endtask

  // the secondary of pair i with j secondaries below it and n pairs requesting reaches slice n + j
  task automatic route_secondaries(int group);
    for (int i = 0; i < PAIRS; i++)
      for (int j = 0; j <= i; j++)
        for (int n = j + 1; n + j < SLICES; n++) begin
          bit [PORTS-1:0] ports;
          int singles;
          ports = '0;
          for (int below = 0; below < j; below++)
            ports[2 * below +: 2] = 2'b11;
          ports[2 * i +: 2] = 2'b11;
          singles = n - j - 1;
          for (int k = j; k < PAIRS; k++)
            if (k != i && singles > 0) begin
              ports[2 * k + generator.below(2)] = 1;
              singles--;
            end
          route_burst(group, ports, 4);
        end
  endtask

  // accesses offered while the design is in reset, all taken in the first cycle after it. port 0 drops what it
  // offers, which ing_ready low allows, and offers the given descriptor instead, mostly a table write
  task automatic offer_during_reset(int group, logic [DESC_W-1:0] write);
    if (!awaiting_restart || ready_seen !== '0)
      fail("bench: accesses for the first cycle must be offered while ing_ready is low");
    offer_valid[0] = 0;
    script[0].push_front(write);
    for (int p = 1; p < PORTS; p++)
      if (!offer_valid[p] && script[p].size() == 0)
        send(p, lookup_descriptor(GROUP_W'(group), 16'(generator.word())));
  endtask

  task automatic check_first_cycle(logic [DESC_W-1:0] write);
    logic [TAG_W-1:0] first_tags [$];
    for (int p = 1; p < PORTS; p++)
      if (accepted_now[p] && accepted_desc[p][D_KIND_HI:D_KIND_LO] == KIND_LOOKUP)
        first_tags.push_back(accepted_desc[p][D_TAG_HI:D_TAG_LO]);
    if (first_tags.size() != PORTS - 1)
      fail($sformatf("first cycle after reset: %0d lookups taken on ports 1 to 15", first_tags.size()));
    if (write[D_KIND_HI:D_KIND_LO] == KIND_LOOKUP) begin
      write[D_TAG_HI:D_TAG_LO] = accepted_desc[0][D_TAG_HI:D_TAG_LO];
      first_tags.push_back(write[D_TAG_HI:D_TAG_LO]);
    end
    if (!accepted_now[0] || accepted_desc[0] !== write)
      fail("first cycle after reset: port 0 did not take its descriptor");
    for (int c = 0; c < 3 * LATENCY_SLOT; c++) begin
      step();
      for (int s = 0; s < SLICES; s++)
        if (res_valid[s] === 1'b1)
          foreach (first_tags[i])
            if (first_tags[i] == res_data[RES_W * s + RES_TAG_LO +: TAG_W])
              first_tags.delete(i);
    end
    if (first_tags.size() != 0)
      fail($sformatf("%0d lookups taken in the first cycle after reset did not return", first_tags.size()));
  endtask

  // rst_n low for the given number of rising edges, then a lookup on every port and a write on port 0 in the
  // first cycle after the internal reset. three edges stand for a synchronizer that resolves the first low
  // edge as high, which leaves the internal reset at its minimum of three cycles
  task automatic reset_with_access(int low_cycles, int group, logic [DESC_W-1:0] write);
    pulse_reset(random_phase(), low_cycles);
    offer_during_reset(group, write);
    wait_running();
    check_first_cycle(write);
  endtask

  task automatic settle_idle();
    int waited;
    set_load(0);
    waited = 0;
    while ((pending_results != 0 || !ingress.empty() || offer_valid != '0 || script_busy() || writes_pending()) &&
           waited < 4000) begin
      step();
      waited++;
    end
    if (waited == 4000)
      fail("bench: design did not go idle");
    step(STAGES);
  endtask

  // tables kept over reset, a first-cycle write applied in the next slot: lookups on every slice after it
  task automatic lookups_past_slot();
    longint earlier [SLICES];
    foreach (earlier[s])
      earlier[s] = results_per_slice[s];
    set_load(100);
    load_percent[0] = 0;
    while (ingress.frame != 8)
      step();
    step(2 * LATENCY_SLOT);
    set_load(0);
    foreach (earlier[s])
      if (results_per_slice[s] == earlier[s])
        fail($sformatf("bench: slice %0d returned no result after the reset", s));
  endtask

  // power-up: rst_n low for the minimum of four rising edges from whatever the registers hold. tables are
  // undefined, so the first lookups are checked by tag and port, and the write taken with them makes a group
  // whose lookups are checked in full once its other tables are written
  task automatic test_start();
    localparam int GROUP_FIRST = 'h2A7;
    localparam int GROUP_SECOND = 'h0D3;
    localparam int ADJACENCY = 'h0C1;
    localparam int TUNNEL = 'h3C;
    localparam int LIST = 'h1E2;
    localparam int EXPANSION = 'h71;
    logic [DESC_W-1:0] write;
    logic [255:0] list;
    logic [63:0] entry;

    tables_undefined = 1;
    write = write_descriptor(TBL_NHG, 10'(GROUP_FIRST), 2'd0, nhg_entry(1, 1, LIST, 6, 2, 1, TUNNEL, 3, ADJACENCY, 1));
    step(RESET_EDGES);
    for (int p = 1; p < PORTS; p++)
      send(p, lookup_descriptor(GROUP_W'(generator.below(1024)), 16'(generator.word())));
    send(0, write);
    #(0.3 * period_ns);
    rst_n = 1;
    reset_rise = cycle;
    wait_running();
    check_first_cycle(write);
    tables_undefined = 0;
    if (undefined_results != PORTS - 1)
      fail($sformatf("bench: %0d first lookups read undefined tables, expected %0d", undefined_results, PORTS - 1));

    // the rest of both groups
    list = random_words();
    list[WORD_W * 2 +: WORD_W] = binding_word(EXPANSION, 5, 20'(generator.word()));
    write_adjacency(ADJACENCY, random_double());
    write_tunnel(TUNNEL, random_quad());
    write_list(LIST, list);
    write_expansion(EXPANSION, random_words());
    write_nhg(GROUP_SECOND, nhg_entry(1, 0, LIST, 8, 0, 0, TUNNEL, 4, ADJACENCY, 1));
    wait_applied();
    add_target(GROUP_FIRST);
    add_target(GROUP_SECOND);
    lookups_past_slot();

    // the minimum reset with the design idle, then an adjacency write with the first lookups
    settle_idle();
    reset_with_access(RESET_EDGES, GROUP_FIRST, write_descriptor(TBL_ADJ, 10'(ADJACENCY), 2'd0, random_double()));
    lookups_past_slot();

    // the shortest internal reset with the design idle, then an nhg write
    settle_idle();
    entry = model.memory[GROUP_SECOND / ROWS][GROUP_SECOND % ROWS][63:0];
    entry[N_SRV6] = ~entry[N_SRV6];
    reset_with_access(RESET_EDGES - 1, GROUP_SECOND, write_descriptor(TBL_NHG, 10'(GROUP_SECOND), 2'd0, entry));
    lookups_past_slot();
    if (resets != 2)
      fail($sformatf("bench: %0d resets after power-up, expected 2", resets));
  endtask

  // rst_n falls from SLOT_BEFORE cycles before the write slot to SLOT_AFTER cycles after it. that spans the
  // slot, the dispatch and transport registers and the apply stage of every table
  localparam int SLOT_BEFORE = 3;
  localparam int SLOT_AFTER = 6;
  localparam int SLOT_KINDS = 5;

  string kind_name [SLOT_KINDS] = '{"nhg", "list", "tunnel", "adjacency", "expansion"};

  task automatic test_reset();
    localparam int GROUP = 'h123;
    localparam int MISS_GROUP = 'h2F1;
    localparam int TUNNEL = 'h40;
    localparam int LIST = 'h050;
    localparam int EXPANSION = 'h2E;
    localparam int ADJACENCY = 9;
    rewrite_t jobs [$];
    int job;
    logic [255:0] list;
    logic [63:0] entry;
    logic [127:0] value;
    logic [127:0] current;
    logic [DESC_W-1:0] halves [$];
    int unsigned discarded;
    string outcome;

    initial_reset();
    list = random_words();
    list[WORD_W * 1 +: WORD_W] = binding_word(EXPANSION, 6, 20'(generator.word()));
    entry = nhg_entry(1, 0, LIST, 6, 1, 1, TUNNEL, 2, ADJACENCY, 1);
    write_adjacency(ADJACENCY, random_double());
    write_tunnel(TUNNEL, random_quad());
    write_list(LIST, list);
    write_expansion(EXPANSION, random_words());
    write_nhg(GROUP, entry);
    write_nhg(MISS_GROUP, '0);
    wait_applied();
    add_target(GROUP);
    add_target(MISS_GROUP);
    jobs.push_back(rewrite_job(TBL_TUN, TUNNEL));
    jobs.push_back(rewrite_job(TBL_NHG, GROUP, 0, ~(128'(1) << N_SRV6), 128'(entry)));
    jobs.push_back(rewrite_job(TBL_LIST, LIST, 1));
    jobs.push_back(rewrite_job(TBL_ADJ, ADJACENCY));
    jobs.push_back(rewrite_job(TBL_EXP, EXPANSION, 0));
    job = 0;

    // the minimum reset at random times in traffic with writes pending, and once the shortest internal reset
    set_load(100);
    for (int r = 0; r < 4; r++) begin
      while (feed.size() < 6) begin
        feed_rewrite(jobs[job]);
        job = (job + 1) % jobs.size();
      end
      step(40 + generator.below(100));
      reset_with_access(r == 3 ? RESET_EDGES - 1 : RESET_EDGES, GROUP,
                        write_descriptor(TBL_ADJ, 10'(ADJACENCY), 2'd0, random_double()));
      step(100 + generator.below(60));
    end

    // reset between the halves of a tunnel write: the odd half taken in the first cycle after it is discarded
    feed.delete();
    send(0, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd0, random_double()));
    while (script[0].size() > 0 || offer_valid[0])
      step();
    discarded = model.descriptors_discarded;
    reset_with_access(RESET_EDGES, GROUP, write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd1, random_double()));
    if (model.descriptors_discarded == discarded)
      fail("bench: the odd half after the reset was not discarded by the model");
    step(100);

    // a word of each table, reset in each cycle around its slot. lookups on every slice then see it applied or
    // dropped alike
    for (int kind = 0; kind < SLOT_KINDS; kind++)
      for (int offset = -SLOT_BEFORE; offset <= SLOT_AFTER; offset++) begin
        longint earlier [SLICES];
        if (ingress.frame > FRAME - 32)
          wait_frame(8);
        load_percent[0] = 0;
        value = random_quad();
        halves.delete();
        case (kind)
          0: begin
            current = model.memory[GROUP / ROWS][GROUP % ROWS];
            value = current;
            value[N_SRV6] = ~current[N_SRV6];
            halves.push_back(write_descriptor(TBL_NHG, 10'(GROUP), 2'd0, value[63:0]));
          end
          1: begin
            current = model.memory[int'(SEL_LIST0) + 2 * (LIST / ROWS) + 1][LIST % ROWS];
            value[0] = ~current[0];
            halves.push_back(write_descriptor(TBL_LIST, 10'(LIST), 2'd2, value[63:0]));
            halves.push_back(write_descriptor(TBL_LIST, 10'(LIST), 2'd3, value[127:64]));
          end
          2: begin
            current = model.memory[int'(SEL_TUN)][TUNNEL];
            value[0] = ~current[0];
            halves.push_back(write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd0, value[63:0]));
            halves.push_back(write_descriptor(TBL_TUN, 10'(TUNNEL), 2'd1, value[127:64]));
          end
          3: begin
            current = model.memory[int'(SEL_ADJ0) + ADJACENCY / ROWS][ADJACENCY % ROWS];
            value[0] = ~current[0];
            halves.push_back(write_descriptor(TBL_ADJ, 10'(ADJACENCY), 2'd0, value[63:0]));
          end
          default: begin
            current = model.memory[int'(SEL_EXP_LO)][EXPANSION];
            value[0] = ~current[0];
            halves.push_back(write_descriptor(TBL_EXP, 10'(EXPANSION), 2'd0, value[63:0]));
            halves.push_back(write_descriptor(TBL_EXP, 10'(EXPANSION), 2'd1, value[127:64]));
          end
        endcase
        foreach (halves[i])
          send(0, halves[i]);
        while (script[0].size() > 0 || offer_valid[0] || model.accepted_valid || model.input_valid)
          step();
        if (model.buffer.size() != 1 || ingress.frame > FRAME - SLOT_BEFORE - 2)
          fail($sformatf("bench: %0d words in the buffer at frame %0d, expected one well before the slot",
                         model.buffer.size(), ingress.frame));
        wait_frame((FRAME + offset) % FRAME);
        open_outcome = -1;
        reset_with_access(RESET_EDGES, GROUP, lookup_descriptor(GROUP_W'(MISS_GROUP), 16'(generator.word())));
        foreach (earlier[s])
          earlier[s] = results_per_slice[s];
        step(2 * LATENCY_SLOT);
        if (model.open_valid)
          fail($sformatf("bench: no lookup told whether the %s word was applied", kind_name[kind]));
        foreach (earlier[s])
          if (results_per_slice[s] == earlier[s])
            fail($sformatf("bench: slice %0d returned no result after the reset", s));
        if (open_outcome < 0)
          outcome = "dropped from the buffer";
        else if (open_outcome == 1)
          outcome = "applied";
        else
          outcome = "dropped";
        $display("reset: %s word, rst_n fell in slot cycle S%s%0d, %s", kind_name[kind], offset < 0 ? "-" : "+",
                 offset < 0 ? -offset : offset, outcome);
      end
  endtask

  // random mix: the generator keeps every reference of an entry written before the entry itself
  bit issued_adjacency [512];
  bit issued_tunnel [ROWS];
  bit issued_list [512];
  bit issued_expansion [ROWS];
  logic [255:0] list_content [512];

  function automatic void catalog_from_model();
    for (int a = 0; a < 512; a++)
      issued_adjacency[a] = model.known(int'(SEL_ADJ0) + a / ROWS, a % ROWS);
    for (int a = 0; a < ROWS; a++) begin
      issued_tunnel[a] = model.known(int'(SEL_TUN), a);
      issued_expansion[a] = model.known(int'(SEL_EXP_LO), a) && model.known(int'(SEL_EXP_HI), a);
    end
    for (int a = 0; a < 512; a++) begin
      issued_list[a] = model.known(int'(SEL_LIST0) + 2 * (a / ROWS), a % ROWS) &&
                       model.known(int'(SEL_LIST0) + 2 * (a / ROWS) + 1, a % ROWS);
      list_content[a] = {model.memory[int'(SEL_LIST0) + 2 * (a / ROWS) + 1][a % ROWS],
                         model.memory[int'(SEL_LIST0) + 2 * (a / ROWS)][a % ROWS]};
    end
  endfunction

  function automatic int pick_adjacency();
    int start;
    start = generator.below(512);
    for (int i = 0; i < 512; i++)
      if (issued_adjacency[(start + i) % 512])
        return (start + i) % 512;
    return -1;
  endfunction

  function automatic int pick_expansion();
    int start;
    start = generator.below(ROWS);
    for (int i = 0; i < ROWS; i++)
      if (issued_expansion[(start + i) % ROWS])
        return (start + i) % ROWS;
    return -1;
  endfunction

  function automatic int pick_tunnel();
    int start;
    start = generator.below(ROWS);
    for (int i = 0; i < ROWS; i++)
      if (issued_tunnel[(start + i) % ROWS])
        return (start + i) % ROWS;
    return -1;
  endfunction

  function automatic int pick_list();
    int start;
    start = generator.below(512);
    for (int i = 0; i < 512; i++)
      if (issued_list[(start + i) % 512])
        return (start + i) % 512;
    return -1;
  endfunction

  function automatic void random_write();
    int choice;
    int row;
    choice = generator.below(100);
    if (choice < 15) begin
      row = generator.below(512);
      write_adjacency(row, random_double());
      issued_adjacency[row] = 1;
    end else if (choice < 25) begin
      row = generator.below(ROWS);
      write_tunnel(row, random_quad());
      issued_tunnel[row] = 1;
    end else if (choice < 35) begin
      row = generator.below(ROWS);
      write_expansion(row, random_words());
      issued_expansion[row] = 1;
    end else if (choice < 50) begin
      logic [255:0] words;
      int expansion;
      expansion = pick_expansion();
      if (expansion < 0)
        return;
      row = generator.below(512);
      words = random_words();
      for (int i = 0; i < 8; i++) begin
        words[WORD_W * i + B_ELEN_LO +: 4] = 4'(generator.chance(80) ? generator.range(0, 8) : generator.range(9, 15));
        words[WORD_W * i +: 8] = 8'(pick_expansion());
      end
      write_list(row, words);
      issued_list[row] = 1;
      list_content[row] = words;
    end else if (choice < 60) begin
      random_noise();
    end else begin
      random_nhg();
    end
  endfunction

  function automatic void random_noise();
    case (generator.below(4))
      0: send(0, write_descriptor(TBL_LIST, 10'(generator.below(512)), 2'(1 + 2 * generator.below(2)), random_double()));
      1: send(0, write_descriptor(3'(5 + generator.below(3)), 10'(generator.word()), 2'(generator.below(4)),
                                  random_double()));
      2: send(0, write_descriptor(TBL_EXP, 10'(256 + generator.below(768)), 2'(generator.below(4)), random_double()));
      default: send(0, junk_descriptor(0));
    endcase
  endfunction

  function automatic void random_nhg();
    int group;
    int pointer;
    int list_length;
    int binding_position;
    bit binding_valid;
    int tunnel;
    int tunnel_length;
    int base;
    int count;
    int style;
    group = generator.below(1024);
    base = pick_adjacency();
    if (base < 0) begin
      write_nhg(group, nhg_entry(0, 1, 0, 0, 0, 0, 0, 0, 0, 1));
      return;
    end
    count = 1;
    while (count < 16 && issued_adjacency[(base + count) % 512] && generator.chance(70))
      count++;
    pointer = pick_list();
    tunnel = pick_tunnel();
    list_length = pointer < 0 ? 0 : generator.range(0, 8);
    tunnel_length = tunnel < 0 ? 0 : generator.range(0, 4);
    binding_position = list_length > 0 ? generator.below(list_length) : 0;
    binding_valid = list_length > 0 && generator.chance(60);
    if (binding_valid && !issued_expansion[list_content[pointer][WORD_W * binding_position +: 8]])
      binding_valid = 0;
    style = generator.below(20);
    if (style == 0)
      tunnel_length = generator.range(5, 7);
    else if (style == 1)
      list_length = generator.range(9, 15);
    else if (style == 2 && list_length < 8) begin
      binding_valid = 1;
      binding_position = generator.range(list_length, 7);
    end
    write_nhg(group, nhg_entry(style != 3, generator.chance(50), pointer < 0 ? generator.below(512) : pointer,
                               list_length, binding_position, binding_valid, tunnel < 0 ? 0 : tunnel, tunnel_length,
                               base, count));
  endfunction

  function automatic bit entry_complete(int group);
    for (int hash = 0; hash < 16; hash++) begin
      expected_t expected;
      expected = model.resolve(GROUP_W'(group), HASH_W'(hash), '0, '0);
      if (!expected.complete)
        return 0;
    end
    return 1;
  endfunction

  task automatic test_random();
    int loads [5] = '{0, 10, 25, 50, 100};
    int reset_at;
    bit listed [1024];

    initial_reset();
    catalog_from_model();
    junk_percent = 3;
    reset_at = 1500 + generator.below(1500);
    foreach (listed[g])
      listed[g] = 0;
    write_nhg(generator.below(1024), nhg_entry(0, 0, 0, 0, 0, 0, 0, 0, 0, 1));
    write_adjacency(generator.below(512), random_double());

    for (int c = 0; c < 4000; c++) begin
      if (c % 256 == 0)
        for (int p = 0; p < PORTS; p++)
          load_percent[p] = loads[generator.below(5)];
      if (script[0].size() < 2 && model.buffer.size() < 3)
        random_write();

      // new targets once their first version is in the tables
      if (c % 16 == 0)
        for (int g = 0; g < 1024; g++)
          if (!listed[g] && model.written[g / ROWS][g % ROWS] && entry_complete(g)) begin
            listed[g] = 1;
            add_target(g);
          end

      if (c == reset_at) begin
        pulse_reset(random_phase());
        foreach (script[p])
          script[p].delete();
        wait_running();
        catalog_from_model();
        targets.delete();
        foreach (listed[g])
          listed[g] = 0;
      end
      step();
    end
    junk_percent = 0;
  endtask

  // run

  initial begin
    model = new();
    ingress = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    generator = new(longint'(seed));
    tag_source = new(longint'(seed) + 64'h7A65);
    foreach (load_percent[p])
      load_percent[p] = 0;
    foreach (last_accept[p])
      last_accept[p] = -1;
    foreach (results_per_slice[s])
      results_per_slice[s] = 0;
    foreach (ce_expected[s, m])
      ce_expected[s][m] = 0;
    clear_enables();
    foreach (expect_valid[i, s]) begin
      expect_valid[i][s] = 0;
      expect_optional[i][s] = 0;
    end

    if (test_name == "resolve" || test_name == "reset")
      watchdog_cycles = 40000;
    case (test_name)
      "workload": test_workload();
      "load25": test_load25();
      "idle": test_idle();
      "writes": test_writes();
      "port0": test_port0();
      "pairing": test_pairing();
      "resolve": test_resolve();
      "fairness": test_fairness();
      "reset": test_reset();
      "start": test_start();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (uncertain_results != 0 && test_name != "reset" && test_name != "random")
      fail($sformatf("bench: %0d results could be checked only by tag and port", uncertain_results));

    $display("test %s: %0d cycles, %0d lookups, %0d results, %0d of %0d write slots used, %0d resets", test_name, cycle,
             lookups_accepted, results_seen, slots_used, slots_seen, resets);
    $display("test %s: %0d table words assembled, %0d applied, %0d write descriptors or halves discarded", test_name,
             model.words_assembled, model.words_applied, model.descriptors_discarded);
    $display("test %s: %0d results checked by tag and port only, after a reset left a table word undecided",
             test_name, uncertain_results);
    if (undefined_results != 0)
      $display("test %s: %0d results checked by tag and port only, read from tables not yet written", test_name,
               undefined_results);
    bench_done = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench found %0d errors", errors);
    end
    $finish;
  end

endmodule
