// Self-checking top-level testbench of the translation prefetcher
module tpf_tb;
  import tpf_pkg::*;
  import tpf_reference::*;
  import tpf_sram_fault_pkg::*;

  // The design's default size, which the bench never overrides
  localparam int MISS_QUEUE_ENTRIES = 40;
  localparam int POOL_ENTRIES = 2 * MISS_QUEUE_ENTRIES;
  localparam int TAGS = 1 << TAG_BITS;
  localparam int STREAM_SLOTS = 32;
  localparam int RECENT_PAGES = 256;

  localparam real RING_HALF_NS = 4.0;
  localparam real TCK_HALF_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 20.0;
  localparam int HIT_LATENCY = 4;
  localparam int READY_SLACK = 1;
  localparam int BIST_LIMIT_CYCLES = 4000;
  localparam int MARCH_256_CYCLES = 2560;
  localparam int BIST_OVERHEAD_CYCLES = 16;

  // From the accepting edge to the acknowledge with the block idle: 256 scan slots, two more edges until the last
  // clear, one to see it, one into the settle state, the 3 settle cycles, the acknowledge register and the sampling
  // edge
  localparam int IDLE_ACK_CYCLES = 265;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_4201;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_77F1;
  localparam logic [31:0] STATUS_RESET = 32'h0008_0000;

  // Traffic kinds, picked by weight
  localparam int KIND_STREAM = 0;
  localparam int KIND_RECENT = 1;
  localparam int KIND_LIST = 2;
  localparam int KIND_SAME = 3;
  localparam int KIND_BURST = 4;
  localparam int KIND_NEW = 5;
  localparam int KIND_NEIGHBOR = 6;
  localparam int KINDS = 7;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.205;
  real core_high_ns = 0.602;
  real core_low_ns = 0.603;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  bit tck_running = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  // Ports
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [79:0] req_data = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [71:0] rsp_data;
  logic        walk_req_valid;
  logic [79:0] walk_req_data;
  logic        walk_req_credit;
  logic        walk_rsp_valid;
  logic [71:0] walk_rsp_data = '0;
  logic        inv_valid;
  logic        inv_ready;
  logic [95:0] inv_data = '0;
  logic        inv_ack_valid;
  logic [7:0]  inv_ack_data;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [15:0] scan_out;

  // The walker and link layer share the core reset, so their valids drop with it
  logic walk_credit_drive = 1'b0;
  logic walk_response_drive = 1'b0;
  logic inv_valid_drive = 1'b0;
  assign walk_req_credit = walk_credit_drive & core_rst_n;
  assign walk_rsp_valid = walk_response_drive & core_rst_n;
  assign inv_valid = inv_valid_drive & core_rst_n;

  // Inputs change at the falling edge, clear of the rising edge that the design samples
  logic        req_valid_next = 1'b0;
  logic [79:0] req_data_next = '0;
  logic        rsp_ready_next = 1'b1;
  logic        walk_credit_next = 1'b0;
  logic        walk_response_next = 1'b0;
  logic [71:0] walk_rsp_data_next = '0;
  logic        inv_valid_next = 1'b0;
  logic [95:0] inv_data_next = '0;

  always @(negedge core_clk) begin
    req_valid = req_valid_next;
    req_data = req_data_next;
    rsp_ready = rsp_ready_next;
    walk_credit_drive = walk_credit_next;
    walk_response_drive = walk_response_next;
    walk_rsp_data = walk_rsp_data_next;
    inv_valid_drive = inv_valid_next;
    inv_data = inv_data_next;
  end

  tpf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .walk_req_valid (walk_req_valid),
    .walk_req_data  (walk_req_data),
    .walk_req_credit(walk_req_credit),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_data  (walk_rsp_data),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_data       (inv_data),
    .inv_ack_valid  (inv_ack_valid),
    .inv_ack_data   (inv_ack_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_enable    (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  tpf_ring_master u_ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in   (ring_in),
    .ring_out  (ring_out)
  );

  tpf_tap_driver u_tap (
    .tck(tap_tck),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo)
  );

  tpf_reference_model model;

  // Random numbers, seeded per run so that every run repeats exactly
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic page_t random_page();
    return {10'(random32()), 32'(random32())};
  endfunction

  // Port events of one page, printed when +trace_page=HEX is given
  bit tracing = 1'b0;
  page_t trace_page = '0;

  // Errors, with the directed case under way
  int errors = 0;
  longint cycle = 0;
  string scene = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      if (scene != "") begin
        $display("ERROR %0t cycle %0d: %s: %s", $realtime, cycle, scene, text);
      end else begin
        $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
      end
    end
  endfunction

  // Requests in flight, by tag
  request_t pending[TAGS];
  int pending_count = 0;
  int free_tags[$];
  int page_pending[page_t];
  int page_pending_old[page_t];
  int page_tags[page_t][$];
  longint waiter_walk_cycle[TAGS];

  // Request driver
  bit traffic_on = 1'b0;
  int traffic_weight[KINDS] = '{default: 0};
  int gap_percent = 0;
  int withdraw_percent = 0;
  int access_mix_percent = 0;
  bit holding = 1'b0;
  bit holding_injected = 1'b0;
  int holding_tag = 0;
  page_t recent[RECENT_PAGES];
  int recent_count = 0;
  page_t page_list[$];
  bit list_in_order = 1'b0;
  int list_position = 0;
  page_t same_page = '0;
  page_t burst_page = '0;
  int burst_left = 0;
  int burst_min = 1;
  int burst_max = 1;

  // Strided streams
  int stream_count = 0;
  page_t stream_page[STREAM_SLOTS];
  int stream_stride[STREAM_SLOTS];
  logic [15:0] stream_context[STREAM_SLOTS];
  logic [7:0] stream_requester[STREAM_SLOTS];
  int stream_jump_percent = 0;
  int stream_repeat_percent = 0;
  bit stream_in_region = 1'b0;
  page_t region_base = '0;
  int region_pages = 256;

  // Directed requests, each presented from its cycle on
  typedef struct {
    page_t page;
    logic [7:0] requester;
    logic [15:0] context_id;
    logic [1:0] access;
    longint at_cycle;
  } injected_t;
  injected_t injected[$];

  // Response side
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  bit previous_rsp_valid = 1'b0;
  bit previous_rsp_ready = 1'b0;
  logic [71:0] previous_rsp_data = '0;
  longint last_ready_low_cycle = -1000;
  longint last_backlog_cycle = -1000;
  bit backlog_possible = 1'b0;
  int quiet_edges = 0;
  int max_hit_latency = 0;
  bit check_bubbles = 1'b1;
  int threshold_setting = 32;
  bit previous_stall = 1'b0;
  bit expect_all_hits = 1'b0;
  bit pool_check = 1'b0;
  bit returned_pages[page_t];
  bit timing_answers = 1'b0;
  page_t timed_page = '0;
  longint answer_cycles[$];
  bit expect_hit[page_t];
  bit expect_miss[page_t];

  // Walker with credits, a buffer and random latency per request
  typedef struct {
    bit valid;
    bit kind;
    page_t page;
    int version;
    logic [1:0] status;
    translation_t word;
    longint issue_cycle;
    longint credit_cycle;
    longint response_cycle;
    bit credited;
    bit current;
    bit released;
  } walk_t;
  walk_t walks[64];
  int walk_arrivals[$];
  longint arrival_credit_cycle[$];
  int block_credits = WALK_CREDITS;
  int walk_latency_min = 5;
  int walk_latency_max = 40;
  int credit_delay_min = 1;
  int credit_delay_max = 4;
  bit walker_hold = 1'b0;
  bit credit_hold = 1'b0;
  bit hold_prefetch = 1'b0;
  bit hold_page[page_t];
  bit presenting_response = 1'b0;
  int presented_index = 0;
  bit expect_no_walks = 1'b0;
  bit prefetch_allowed = 1'b1;
  bit forbid_walk[page_t];
  bit check_prefetch_pages = 1'b0;
  int expected_prefetch[page_t];
  page_t prefetch_walk_pages[$];

  // Walk timing of the directed cases, per page
  int respond_after[page_t];
  bit single_walk[page_t];
  bit expect_fault[page_t];
  longint walk_issue_cycle[page_t];
  bit walk_issue_kind[page_t];

  // Link layer
  typedef struct {
    page_t page;
    int size;
    longint at_cycle;
  } inv_request_t;
  inv_request_t inv_queue[$];
  bit inv_presenting = 1'b0;
  int inv_presented_index = 0;
  logic [7:0] inv_presented_id = 8'h00;
  logic [7:0] next_inv_id = 8'h00;
  int ack_index[$];
  logic [7:0] ack_id[$];
  longint ack_accept_cycle[$];
  longint last_inv_accept_cycle = -1000;
  int ack_bound = 0;
  int ack_exact = 0;
  longint last_older_answer = 0;
  page_t last_older_page = '0;
  int max_walked_wait = 0;
  int slowest_walked_tag = 0;
  page_t slowest_walked_page = '0;
  longint slowest_walked_cycle = 0;
  int max_ack_latency = 0;

  // Reset bookkeeping
  bit core_reset_seen = 1'b0;
  longint core_release_cycle = -1000;
  bit expect_ready_after_reset = 1'b1;
  bit first_access_after_reset = 1'b0;
  bit waiting_first_ready = 1'b0;
  int request_timeout = 20000;

  // Event counts, cleared with the counters
  longint count_lookups = 0;
  longint count_hit_responses = 0;
  longint count_walked_responses = 0;
  longint count_fault_responses = 0;
  longint count_demand_walks = 0;
  longint count_prefetch_walks = 0;
  longint count_walk_faults = 0;
  longint count_invalidations = 0;
  longint count_stalls = 0;

  // Invalidations sent since the last core reset, for the epoch
  int epoch_count = 0;

  // Clocks

  task automatic core_clock();
    #(0.25);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  endtask

  task automatic ring_clock();
    #(1.37);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  endtask

  task automatic tck_clock();
    #(4.91);
    forever begin
      if (tck_running) begin
        tap_tck = 1'b1;
      end
      #(TCK_HALF_NS);
      tap_tck = 1'b0;
      #(TCK_HALF_NS);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Core port checks

  function automatic void check_core_quiet(string when);
    if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || walk_req_valid !== 1'b0 || inv_ready !== 1'b0 ||
        inv_ack_valid !== 1'b0) begin
      fail($sformatf("core port active %s: req_ready %b rsp_valid %b walk_req_valid %b inv_ready %b inv_ack_valid %b",
                     when, req_ready, rsp_valid, walk_req_valid, inv_ready, inv_ack_valid));
    end
  endfunction

  function automatic bit walker_empty();
    for (int i = 0; i < 64; i++) begin
      if (walks[i].valid) begin
        return 1'b0;
      end
    end
    return !presenting_response;
  endfunction

  function automatic int walker_outstanding();
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      count += walks[i].valid;
    end
    return count;
  endfunction

  function automatic void release_tag(int tag);
    free_tags.push_back(tag);
  endfunction

  function automatic void remember(page_t page);
    recent[recent_count % RECENT_PAGES] = page;
    recent_count++;
  endfunction

  // Accepted request
  function automatic void take_request();
    int tag;
    page_t page;

    tag = req_data[REQ_TAG_LSB +: TAG_BITS];
    page = req_data[REQ_PAGE_LSB +: PAGE_BITS];
    if (pending[tag].valid) begin
      fail($sformatf("bench error: tag %03h reused while outstanding", tag));
    end
    pending[tag].valid = 1'b1;
    pending[tag].page = page;
    pending[tag].access = req_data[REQ_ACCESS_LSB +: ACCESS_BITS];
    pending[tag].requester = req_data[REQ_REQUESTER_LSB +: REQUESTER_BITS];
    pending[tag].context_id = req_data[REQ_CONTEXT_LSB +: CONTEXT_BITS];
    pending[tag].accept_cycle = cycle;
    pending[tag].old_epoch = cycle <= last_inv_accept_cycle + 1;
    waiter_walk_cycle[tag] = -1;
    page_tags[page].push_back(tag);
    pending_count++;
    page_pending[page] = page_pending.exists(page) ? page_pending[page] + 1 : 1;
    if (pending[tag].old_epoch) begin
      page_pending_old[page] = page_pending_old.exists(page) ? page_pending_old[page] + 1 : 1;
    end
    if (pool_check && !returned_pages.exists(page) && page_pending[page] > POOL_ENTRIES) begin
      fail($sformatf("%0d requests taken for page %011h before its walk returned, more than the pool holds",
                     page_pending[page], page));
    end
    count_lookups++;
    if (tracing && page == trace_page) begin
      $display("trace cycle %0d: request tag %03h taken", cycle, tag);
    end
    holding = 1'b0;
    remember(page);
  endfunction

  function automatic void forget_request(int tag);
    page_t page;
    page = pending[tag].page;
    pending[tag].valid = 1'b0;
    pending_count--;
    foreach (page_tags[page][i]) begin
      if (page_tags[page][i] == tag) begin
        page_tags[page].delete(i);
        break;
      end
    end
    if (page_tags[page].size() == 0) begin
      page_tags.delete(page);
    end
    page_pending[page]--;
    if (page_pending[page] == 0) begin
      page_pending.delete(page);
    end
    if (pending[tag].old_epoch) begin
      page_pending_old[page]--;
      if (page_pending_old[page] == 0) begin
        page_pending_old.delete(page);
      end
    end
    release_tag(tag);
  endfunction

  // Response handshake
  function automatic void take_response();
    int tag;
    logic [1:0] status;
    translation_t word;
    request_t request;
    string text;
    int latency;
    int waited;

    tag = rsp_data[RSP_TAG_LSB +: TAG_BITS];
    status = rsp_data[RSP_STATUS_LSB +: 2];
    word = rsp_data[RSP_TRANSLATION_LSB +: TRANSLATION_BITS];
    if (!pending[tag].valid) begin
      fail($sformatf("response for tag %03h, which is not outstanding", tag));
      return;
    end
    request = pending[tag];
    if (tracing && request.page == trace_page) begin
      $display("trace cycle %0d: response tag %03h status %0d translation %08h", cycle, tag, status, word);
    end
    if (rsp_data[RSP_ACCESS_LSB +: ACCESS_BITS] !== request.access ||
        rsp_data[RSP_REQUESTER_LSB +: REQUESTER_BITS] !== request.requester ||
        rsp_data[RSP_CONTEXT_LSB +: CONTEXT_BITS] !== request.context_id) begin
      fail($sformatf("tag %03h echoes access %0d requester %02h context %04h, expected %0d %02h %04h", tag,
                     rsp_data[RSP_ACCESS_LSB +: ACCESS_BITS], rsp_data[RSP_REQUESTER_LSB +: REQUESTER_BITS],
                     rsp_data[RSP_CONTEXT_LSB +: CONTEXT_BITS], request.access, request.requester,
                     request.context_id));
    end
    text = model.check_response(request, status, word);
    if (text != "") begin
      fail($sformatf("tag %03h taken at cycle %0d: %s", tag, request.accept_cycle, text));
    end

    latency = int'(cycle - request.accept_cycle);
    if (latency < HIT_LATENCY) begin
      fail($sformatf("tag %03h answered %0d cycles after its request", tag, latency));
    end
    if (status == STATUS_HIT) begin
      count_hit_responses++;
      if (last_ready_low_cycle < request.accept_cycle && last_backlog_cycle < request.accept_cycle) begin
        if (latency != HIT_LATENCY) begin
          fail($sformatf("hit for tag %03h took %0d cycles with rsp_ready high and nothing waiting", tag, latency));
        end
        if (latency > max_hit_latency) begin
          max_hit_latency = latency;
        end
      end
    end else if (status == STATUS_WALKED) begin
      count_walked_responses++;
    end else begin
      count_fault_responses++;
    end
    if (expect_fault.exists(request.page) && (status != STATUS_FAULT || word != '0)) begin
      fail($sformatf("tag %03h page %011h taken at cycle %0d: status %0d translation %08h, expected a fault with 0",
                     tag, request.page, request.accept_cycle, status, word));
    end

    if (timing_answers && request.page == timed_page) begin
      answer_cycles.push_back(cycle);
    end

    // Wait from the walk response, or from the request if it came later
    if (status != STATUS_HIT) begin
      waited = int'(cycle - (waiter_walk_cycle[tag] >= 0 ? waiter_walk_cycle[tag] : request.accept_cycle));
      if (waited > max_walked_wait) begin
        max_walked_wait = waited;
        slowest_walked_tag = tag;
        slowest_walked_page = request.page;
        slowest_walked_cycle = cycle;
      end
    end
    if (expect_all_hits && status != STATUS_HIT) begin
      fail($sformatf("tag %03h page %011h answered with status %0d in an all-hit stream", tag, request.page, status));
    end
    if (expect_hit.exists(request.page) && status != STATUS_HIT) begin
      fail($sformatf("tag %03h page %011h should have hit, status %0d", tag, request.page, status));
    end
    if (expect_miss.exists(request.page) && status == STATUS_HIT) begin
      fail($sformatf("tag %03h page %011h hit, but it cannot be cached", tag, request.page));
    end
    if (ack_id.size() != 0 && request.accept_cycle <= ack_accept_cycle[0]) begin
      last_older_answer = cycle;
      last_older_page = request.page;
    end
    forget_request(tag);
  endfunction

  // Acknowledge pulse
  function automatic void take_acknowledge();
    longint accepted;
    int latency;

    if (ack_id.size() == 0) begin
      fail($sformatf("acknowledge %02h with no invalidation in progress", inv_ack_data));
      return;
    end
    if (inv_ack_data !== ack_id[0]) begin
      fail($sformatf("acknowledge carries %02h, expected %02h", inv_ack_data, ack_id[0]));
    end
    accepted = ack_accept_cycle[0];
    latency = int'(cycle - accepted);
    if (latency > max_ack_latency) begin
      max_ack_latency = latency;
    end
    if (ack_bound > 0 && latency > ack_bound) begin
      fail($sformatf("acknowledge %02h took %0d cycles, bound %0d (last older request answered %0d cycles in, page %011h)",
                     ack_id[0], latency, ack_bound, last_older_answer - accepted, last_older_page));
    end
    if (latency < SETS) begin
      fail($sformatf("acknowledge %02h after %0d cycles, before a scan of %0d sets could end", ack_id[0], latency,
                     SETS));
    end
    if (ack_exact > 0 && latency != ack_exact) begin
      fail($sformatf("acknowledge %02h after %0d cycles with the block idle, expected %0d", ack_id[0], latency,
                     ack_exact));
    end

    // Responses formed before the invalidation must all have left
    for (int tag = 0; tag < TAGS; tag++) begin
      if (pending[tag].valid && pending[tag].accept_cycle <= accepted - 4) begin
        fail($sformatf("acknowledge %02h while tag %03h (page %011h, taken at cycle %0d) is still unanswered",
                       ack_id[0], tag, pending[tag].page, pending[tag].accept_cycle));
      end
    end
    model.complete_invalidation(ack_index[0]);
    void'(ack_id.pop_front());
    void'(ack_index.pop_front());
    void'(ack_accept_cycle.pop_front());
  endfunction

  // Invalidation handshake
  function automatic void take_invalidation();
    if (ack_id.size() != 0) begin
      fail($sformatf("invalidation %02h taken while %02h is in progress", inv_presented_id, ack_id[0]));
    end
    model.accept_invalidation(inv_presented_index, cycle);
    last_inv_accept_cycle = cycle;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (pending[tag].valid && !pending[tag].old_epoch) begin
        pending[tag].old_epoch = 1'b1;
        page_pending_old[pending[tag].page] =
            page_pending_old.exists(pending[tag].page) ? page_pending_old[pending[tag].page] + 1 : 1;
      end
    end
    ack_index.push_back(inv_presented_index);
    ack_id.push_back(inv_presented_id);
    ack_accept_cycle.push_back(cycle);
    inv_presenting = 1'b0;
    count_invalidations++;
    epoch_count++;
  endfunction

  // Walk request
  function automatic void take_walk_request();
    int index;
    bit kind;
    page_t page;
    walk_t walk;

    index = walk_req_data[WALK_REQ_INDEX_LSB +: WALK_INDEX_BITS];
    kind = walk_req_data[WALK_REQ_KIND_LSB];
    page = walk_req_data[WALK_REQ_PAGE_LSB +: PAGE_BITS];

    if (tracing && page == trace_page) begin
      $display("trace cycle %0d: walk request index %0d kind %0d", cycle, index, kind);
    end
    if (block_credits < 1) begin
      fail($sformatf("walk request for page %011h sent without a credit", page));
    end
    block_credits--;
    if (walk_req_data[79:49] != '0) begin
      fail($sformatf("walk request bits 79:49 are %h, expected zero", walk_req_data[79:49]));
    end
    if (index >= MISS_QUEUE_ENTRIES) begin
      fail($sformatf("walk request index %0d is beyond the miss queue", index));
    end
    if (walks[index].valid) begin
      fail($sformatf("walk request index %0d (page %011h) while its earlier walk (page %011h) is outstanding", index,
                     page, walks[index].page));
    end
    if (kind == WALK_KIND_DEMAND && !page_pending.exists(page)) begin
      fail($sformatf("demand walk for page %011h, which no request waits on", page));
    end
    if (kind == WALK_KIND_PREFETCH && !prefetch_allowed) begin
      fail($sformatf("prefetch walk for page %011h while prefetch allocation is stopped", page));
    end
    if (expect_no_walks) begin
      fail($sformatf("walk for page %011h in an all-hit stream", page));
    end
    if (forbid_walk.exists(page)) begin
      fail($sformatf("second walk for page %011h, whose translation is cached or in flight", page));
    end
    if (kind == WALK_KIND_PREFETCH) begin
      count_prefetch_walks++;
      prefetch_walk_pages.push_back(page);
      if (check_prefetch_pages) begin
        if (!expected_prefetch.exists(page)) begin
          fail($sformatf("prefetch walk for page %011h, which the stream did not predict", page));
        end else if (expected_prefetch[page] != 0) begin
          fail($sformatf("second prefetch walk for page %011h", page));
        end else begin
          expected_prefetch[page] = 1;
        end
      end
    end else begin
      count_demand_walks++;
    end

    // Within one epoch a page has at most one walk outstanding
    walk.current = cycle > last_inv_accept_cycle + 2 && (kind == WALK_KIND_PREFETCH || !page_pending_old.exists(page));
    if (walk.current) begin
      for (int i = 0; i < 64; i++) begin
        if (walks[i].valid && walks[i].page == page && walks[i].current &&
            walks[i].issue_cycle > last_inv_accept_cycle + 2) begin
          fail($sformatf("walk for page %011h (index %0d) while index %0d walks it in the same epoch", page, index, i));
        end
      end
    end

    // The walker reads its table when it takes the request
    walk.valid = 1'b1;
    walk.kind = kind;
    walk.page = page;
    walk.version = model.version(page);
    walk.status = model.walk_status(page, walk.version);
    walk.word = model.translation(page, walk.version);
    walk.issue_cycle = cycle;
    walk.credit_cycle = cycle + random_between(credit_delay_min, credit_delay_max);
    walk.response_cycle = cycle + random_between(walk_latency_min, walk_latency_max);
    walk.credited = 1'b0;
    walk.released = 1'b0;

    // A directed response may come before the credit, which the walk link allows
    if (respond_after.exists(page)) begin
      walk.response_cycle = cycle + respond_after[page] - 1;
      walk.released = 1'b1;
    end
    if (single_walk.exists(page)) begin
      forbid_walk[page] = 1'b1;
    end
    walk_issue_cycle[page] = cycle;
    walk_issue_kind[page] = kind;
    walks[index] = walk;
    walk_arrivals.push_back(index);
    arrival_credit_cycle.push_back(walk.credit_cycle);
  endfunction

  // The walk response that the bench presented at this edge
  function automatic void record_walk_response();
    walk_t walk;
    int tag;
    walk = walks[presented_index];
    if (tracing && walk.page == trace_page) begin
      $display("trace cycle %0d: walk response index %0d status %0d version %0d", cycle, presented_index, walk.status,
               walk.version);
    end
    returned_pages[walk.page] = 1'b1;

    // A request taken after an invalidation never waits on a walk sent before it
    if (page_tags.exists(walk.page)) begin
      foreach (page_tags[walk.page][i]) begin
        tag = page_tags[walk.page][i];
        if (waiter_walk_cycle[tag] < 0 &&
            (pending[tag].old_epoch || walk.issue_cycle > last_inv_accept_cycle + 1)) begin
          waiter_walk_cycle[tag] = cycle;
        end
      end
    end
    model.record_walk(walk.page, walk.version, walk.status, walk.issue_cycle > last_inv_accept_cycle);
    if (walk.status != 2'd0) begin
      count_walk_faults++;
    end
    walks[presented_index].valid = 1'b0;
    presenting_response = 1'b0;
  endfunction

  function automatic void take_credit();
    block_credits++;
    if (block_credits > WALK_CREDITS) begin
      fail("bench error: more credits returned than taken");
    end
  endfunction

  // Walker outputs for the next edge
  function automatic void walker_step();
    int chosen;
    int candidates[$];

    walk_credit_next = 1'b0;
    walk_response_next = 1'b0;
    walk_rsp_data_next = {8'(random32()), 32'(random32()), 32'(random32())};

    if (!credit_hold) begin
      for (int i = 0; i < walk_arrivals.size(); i++) begin
        if (arrival_credit_cycle[i] <= cycle) begin
          walks[walk_arrivals[i]].credited = 1'b1;
          walk_arrivals.delete(i);
          arrival_credit_cycle.delete(i);
          walk_credit_next = 1'b1;
          break;
        end
      end
    end

    // Released walks answer on time, ahead of the others
    if (!walker_hold) begin
      for (int i = 0; i < 64; i++) begin
        if (walks[i].valid && walks[i].released && walks[i].response_cycle <= cycle) begin
          candidates.push_back(i);
        end
      end
      for (int i = 0; i < 64 && candidates.size() == 0; i++) begin
        if (walks[i].valid && walks[i].credited && walks[i].response_cycle <= cycle &&
            !(hold_prefetch && walks[i].kind == WALK_KIND_PREFETCH) && !hold_page.exists(walks[i].page)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() != 0) begin
        chosen = candidates[random_below(candidates.size())];
        presenting_response = 1'b1;
        presented_index = chosen;
        walk_response_next = 1'b1;
        walk_rsp_data_next = {32'(random32()), walks[chosen].status == 2'd0 ? walks[chosen].word : 32'(random32()),
                          walks[chosen].status, 6'(chosen)};
      end
    end
  endfunction

  // Release one held walk now, whatever its latency
  function automatic bit release_walk(page_t page, bit kind);
    for (int i = 0; i < 64; i++) begin
      if (walks[i].valid && walks[i].page == page && walks[i].kind == kind) begin
        walks[i].response_cycle = cycle;
        walks[i].released = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Answer the walk of a page, of either kind, exactly at an edge
  function automatic bit schedule_walk(page_t page, longint at_cycle);
    for (int i = 0; i < 64; i++) begin
      if (walks[i].valid && walks[i].page == page) begin
        walks[i].response_cycle = at_cycle - 1;
        walks[i].released = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The fabric table changes when the invalidation is sent
  function automatic void link_step();
    inv_request_t item;
    if (!inv_presenting && inv_queue.size() != 0 && inv_queue[0].at_cycle <= cycle + 1) begin
      item = inv_queue.pop_front();
      inv_presented_index = model.send_invalidation(item.page, item.size);
      inv_presented_id = next_inv_id;
      next_inv_id++;
      inv_presenting = 1'b1;
      inv_valid_next = 1'b1;
      inv_data_next = {32'(random32()), 8'(random32()), 6'(item.size), item.page, inv_presented_id};
    end else if (!inv_presenting) begin
      inv_valid_next = 1'b0;
      inv_data_next = {32'(random32()), 32'(random32()), 32'(random32())};
    end
  endfunction

  // Next request of the traffic mix
  function automatic void next_request(output page_t page, output logic [7:0] requester, output logic [15:0] context_id);
    int total = 0;
    int pick;
    int kind = KIND_NEW;
    int stream;

    requester = 8'(random32());
    context_id = 16'(random32());
    for (int i = 0; i < KINDS; i++) begin
      total += traffic_weight[i];
    end
    pick = int'(random_below(total));
    for (int i = 0; i < KINDS; i++) begin
      if (pick < traffic_weight[i]) begin
        kind = i;
        break;
      end
      pick -= traffic_weight[i];
    end
    if ((kind == KIND_RECENT || kind == KIND_NEIGHBOR) && recent_count == 0) begin
      kind = KIND_NEW;
    end
    if ((kind == KIND_LIST && page_list.size() == 0) || (kind == KIND_STREAM && stream_count == 0)) begin
      kind = KIND_NEW;
    end

    case (kind)
      KIND_STREAM: begin
        stream = int'(random_below(stream_count));
        requester = stream_requester[stream];
        context_id = stream_context[stream];
        if (!chance(stream_repeat_percent)) begin
          if (chance(stream_jump_percent)) begin
            stream_page[stream] = random_page();
          end else if (stream_in_region) begin
            stream_page[stream] = region_base + PAGE_BITS'((int'(stream_page[stream] - region_base) +
                                                            stream_stride[stream] + region_pages) % region_pages);
          end else begin
            stream_page[stream] = stream_page[stream] + PAGE_BITS'(stream_stride[stream]);
          end
        end
        page = stream_page[stream];
      end
      KIND_RECENT: begin
        page = recent[random_below(recent_count < RECENT_PAGES ? recent_count : RECENT_PAGES)];
      end
      KIND_LIST: begin
        if (list_in_order) begin
          page = page_list[list_position % page_list.size()];
          list_position++;
        end else begin
          page = page_list[random_below(page_list.size())];
        end
      end
      KIND_SAME: begin
        page = same_page;
        requester = 8'(random_below(4));
        context_id = 16'h0100 * 16'(random_below(3));
      end
      KIND_BURST: begin
        if (burst_left == 0) begin
          burst_page = random_page();
          burst_left = random_between(burst_min, burst_max);
        end
        burst_left--;
        page = burst_page;
      end
      KIND_NEIGHBOR: begin
        page = recent[random_below(recent_count < RECENT_PAGES ? recent_count : RECENT_PAGES)];
        stream = int'(random_below(PAGE_BITS));
        page[stream] = ~page[stream];
      end
      default: begin
        page = random_page();
      end
    endcase
  endfunction

  function automatic logic [1:0] random_access();
    if (!chance(access_mix_percent)) begin
      return 2'b01;
    end
    return 2'(random_below(4));
  endfunction

  function automatic void present(page_t page, logic [7:0] requester, logic [15:0] context_id, logic [1:0] access);
    int tag;
    tag = free_tags.pop_front();
    holding = 1'b1;
    holding_tag = tag;
    req_valid_next = 1'b1;
    req_data_next = {access, requester, context_id, 12'(tag), page};
  endfunction

  // Request driver for the next edge
  function automatic void request_step(bit taken);
    page_t page;
    logic [7:0] requester;
    logic [15:0] context_id;

    if (holding && !taken) begin
      if (!holding_injected && (!traffic_on || chance(withdraw_percent))) begin
        holding = 1'b0;
        release_tag(holding_tag);
        req_valid_next = 1'b0;
        req_data_next = {16'(random32()), 32'(random32()), 32'(random32())};
      end
      if (holding) begin
        return;
      end
    end
    if (free_tags.size() == 0) begin
      req_valid_next = 1'b0;
      req_data_next = {16'(random32()), 32'(random32()), 32'(random32())};
      return;
    end
    if (injected.size() != 0 && injected[0].at_cycle <= cycle + 1) begin
      present(injected[0].page, injected[0].requester, injected[0].context_id, injected[0].access);
      holding_injected = 1'b1;
      void'(injected.pop_front());
      return;
    end
    if (traffic_on && !chance(gap_percent)) begin
      next_request(page, requester, context_id);
      present(page, requester, context_id, random_access());
      holding_injected = 1'b0;
      return;
    end
    req_valid_next = 1'b0;
    req_data_next = {16'(random32()), 32'(random32()), 32'(random32())};
  endfunction

  function automatic void ready_step();
    case (ready_mode)
      READY_HIGH: rsp_ready_next = 1'b1;
      READY_LOW: rsp_ready_next = 1'b0;
      default: rsp_ready_next = chance(ready_percent);
    endcase
  endfunction

  // Responses may not change or vanish before their handshake
  function automatic void check_response_hold();
    if (previous_rsp_valid && !previous_rsp_ready) begin
      if (!rsp_valid) begin
        fail($sformatf("rsp_valid dropped before its handshake (tag %03h)", previous_rsp_data[11:0]));
      end else if (rsp_data !== previous_rsp_data) begin
        fail($sformatf("rsp_data changed before its handshake: %h to %h", previous_rsp_data, rsp_data));
      end
    end
    if (rsp_valid && !rsp_ready) begin
      backlog_possible = 1'b1;
    end
    quiet_edges = rsp_valid ? 0 : quiet_edges + 1;
    if (quiet_edges >= 2) begin
      backlog_possible = 1'b0;
    end
    if (backlog_possible) begin
      last_backlog_cycle = cycle;
    end
    if (!rsp_ready) begin
      last_ready_low_cycle = cycle;
    end
    previous_rsp_valid = rsp_valid;
    previous_rsp_ready = rsp_ready;
    previous_rsp_data = rsp_data;
  endfunction

  function automatic void check_timeouts();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (pending[tag].valid && cycle - pending[tag].accept_cycle == request_timeout) begin
        fail($sformatf("tag %03h (page %011h) unanswered after %0d cycles", tag, pending[tag].page, request_timeout));
      end
    end
    if (ack_id.size() != 0 && cycle - ack_accept_cycle[0] == 8 * request_timeout) begin
      fail($sformatf("no acknowledge for invalidation %02h", ack_id[0]));
    end
  endfunction

  // Check what the ports did at each core edge, then choose the next cycle's inputs
  always @(posedge core_clk) begin
    bit request_taken;

    cycle++;
    if (!core_rst_n || cycle < core_release_cycle + 2) begin
      if (core_reset_seen) begin
        check_core_quiet(core_rst_n ? $sformatf("at edge %0d after the reset rose", cycle - core_release_cycle + 1) :
                                      "in reset");
      end
      walker_step();
      request_step(1'b0);
      previous_rsp_valid = 1'b0;
    end else begin
      if (cycle == core_release_cycle + 2 && expect_ready_after_reset && !inv_ready) begin
        fail("inv_ready low at the first edge after the reset ended");
      end
      if (waiting_first_ready && req_ready) begin
        waiting_first_ready = 1'b0;
        first_access_after_reset = req_valid;
      end else if (waiting_first_ready && cycle == core_release_cycle + 2 + READY_SLACK) begin
        fail($sformatf("req_ready still low %0d edges after the reset ended", READY_SLACK + 1));
        waiting_first_ready = 1'b0;
      end
      request_taken = req_valid && req_ready;
      if (req_valid && !req_ready) begin
        count_stalls++;
      end

      // With room to spare, a bubble never lasts two cycles
      if (check_bubbles && previous_stall && req_valid && !req_ready && !waiting_first_ready &&
          pending_count <= 6 && threshold_setting <= 32 && last_ready_low_cycle < cycle - 8) begin
        fail($sformatf("req_ready low two cycles in a row with %0d requests outstanding", pending_count));
      end
      previous_stall = req_valid && !req_ready;
      check_response_hold();
      if (rsp_valid && rsp_ready) begin
        take_response();
      end
      if (inv_ack_valid) begin
        take_acknowledge();
      end
      if (request_taken) begin
        take_request();
      end
      if (inv_valid && inv_ready) begin
        take_invalidation();
      end
      if (walk_req_valid) begin
        take_walk_request();
      end
      if (walk_rsp_valid) begin
        record_walk_response();
      end
      if (walk_req_credit) begin
        take_credit();
      end
      if (cycle % 64 == 0) begin
        check_timeouts();
      end
      walker_step();
      link_step();
      request_step(request_taken);
      ready_step();
    end
  end

  // Resets

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_seen = 1'b1;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (pending[tag].valid) begin
        forget_request(tag);
      end
    end
    page_pending.delete();
    page_pending_old.delete();
    for (int i = 0; i < 64; i++) begin
      walks[i].valid = 1'b0;
    end
    walk_arrivals.delete();
    arrival_credit_cycle.delete();
    presenting_response = 1'b0;
    block_credits = WALK_CREDITS;
    inv_presenting = 1'b0;
    ack_id.delete();
    ack_index.delete();
    ack_accept_cycle.delete();
    epoch_count = 0;
    threshold_setting = 32;
    previous_stall = 1'b0;
    backlog_possible = 1'b0;
    clear_counts();
    model.core_reset();
    #(0.001);
    check_core_quiet("just after core_rst_n fell");
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    first_access_after_reset = 1'b0;
    waiting_first_ready = expect_ready_after_reset;
  endtask

  // The request held through the reset is taken at the first edge with req_ready high
  task automatic check_first_access(input string what);
    for (int i = 0; i < 8 && (waiting_first_ready || cycle < core_release_cycle + 2); i++) begin
      cycles(1);
    end
    if (!first_access_after_reset) begin
      fail(what);
    end
  endtask

  // Core reset of a number of cycles, both edges between clock edges
  task automatic core_reset(int length);
    real offset;
    @(posedge core_clk);
    offset = period_ns * real'(random_between(10, 40)) / 100.0;
    #(offset);
    assert_core_reset();
    #(period_ns * real'(length) - 0.001);
    release_core_reset();
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    #(2.0 * RING_HALF_NS * real'(random_between(10, 40)) / 100.0);
    ring_rst_n = 1'b0;
    #(0.001);
    if (ring_out !== 8'h00) begin
      fail($sformatf("ring_out %02h just after ring_rst_n fell", ring_out));
    end
    #(2.0 * RING_HALF_NS * real'(length) - 0.001);
    ring_rst_n = 1'b1;
  endtask

  // Released just after a rising edge, so that the first edge after the reset clocks the driver's TMS
  task automatic tap_reset(real length_ns);
    tap_trst_n = 1'b0;
    #(length_ns);
    if (tck_running) begin
      @(posedge tap_tck);
      #(2.0);
    end
    tap_trst_n = 1'b1;
  endtask

  // All three resets from power-up, TCK stopped through the TAP reset
  task automatic power_up();
    #(0.1);
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    assert_core_reset();
    #(30.0);
    tap_trst_n = 1'b1;
    tck_running = 1'b1;
    repeat (6) @(posedge ring_clk);
    #(RING_HALF_NS);
    ring_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    #(core_high_ns / 2.0 + core_low_ns / 2.0);
    release_core_reset();
    cycles(4);
    u_tap.idle(2);
  endtask

  // Traffic control

  task automatic wait_accepted(input int limit);
    int waited = 0;
    while (waited < limit && (inv_queue.size() != 0 || inv_presenting)) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("invalidation not taken within %0d cycles", limit));
    end
  endtask

  task automatic wait_acknowledged(input int limit);
    int waited = 0;
    while (waited < limit && (inv_queue.size() != 0 || inv_presenting || ack_id.size() != 0)) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("invalidation not acknowledged within %0d cycles", limit));
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int waited = 0;
    traffic_on = 1'b0;
    ready_mode = READY_HIGH;
    walker_hold = 1'b0;
    credit_hold = 1'b0;
    hold_prefetch = 1'b0;
    hold_page.delete();
    while (waited < limit && !(pending_count == 0 && walker_empty() && walk_arrivals.size() == 0 &&
                               !inv_presenting && inv_queue.size() == 0 && ack_id.size() == 0 && !holding &&
                               injected.size() == 0)) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not drained after %0d cycles (%0d requests, %0d walks, %0d invalidations outstanding)", what,
                     limit, pending_count, walker_outstanding(), ack_id.size()));
    end
    cycles(8);
  endtask

  function automatic void clear_traffic();
    for (int i = 0; i < KINDS; i++) begin
      traffic_weight[i] = 0;
    end
    gap_percent = 0;
    withdraw_percent = 0;
    stream_jump_percent = 0;
    stream_repeat_percent = 0;
    stream_in_region = 1'b0;
    list_in_order = 1'b0;
  endfunction

  function automatic void make_streams(int count, int stride_limit);
    stream_count = count;
    for (int i = 0; i < count; i++) begin
      stream_page[i] = random_page();
      stream_stride[i] = random_between(1, stride_limit) * (chance(25) ? -1 : 1);
      stream_context[i] = 16'(random32());
      stream_requester[i] = 8'(i);
    end
  endfunction

  function automatic void set_walker(int latency_min, int latency_max, int credit_min, int credit_max);
    walk_latency_min = latency_min;
    walk_latency_max = latency_max;
    credit_delay_min = credit_min;
    credit_delay_max = credit_max;
  endfunction

  function automatic void inject(page_t page, logic [7:0] requester, logic [15:0] context_id, longint at_cycle);
    injected_t item;
    item.page = page;
    item.requester = requester;
    item.context_id = context_id;
    item.access = 2'b01;
    item.at_cycle = at_cycle;
    injected.push_back(item);
  endfunction

  function automatic void invalidate(page_t page, int size, longint at_cycle = 0);
    inv_request_t item;
    item.page = page;
    item.size = size;
    item.at_cycle = at_cycle;
    inv_queue.push_back(item);
  endfunction

  function automatic void clear_counts();
    count_lookups = 0;
    count_hit_responses = 0;
    count_walked_responses = 0;
    count_fault_responses = 0;
    count_demand_walks = 0;
    count_prefetch_walks = 0;
    count_walk_faults = 0;
    count_invalidations = 0;
    count_stalls = 0;
  endfunction

  // Register ring access helpers

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] data_back, output logic [7:0] status);
    u_ring.access(5'd0, write, address, data, data_back, status);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] sent;
    logic [7:0] status;
    sent = random32();
    ring_access(1'b0, address, sent, value, status);
    if (status !== RING_STATUS_OK) begin
      fail($sformatf("read of register %02h returned status %02h", address, status));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data_back;
    logic [7:0] status;
    if (address == CSR_CONTROL && int'(value[10:4]) > threshold_setting) begin
      threshold_setting = int'(value[10:4]);
    end
    ring_access(1'b1, address, value, data_back, status);
    if (address == CSR_CONTROL) begin
      threshold_setting = int'(value[10:4]);
    end
    if (status !== RING_STATUS_OK) begin
      fail($sformatf("write of register %02h returned status %02h", address, status));
    end
  endtask

  task automatic clear_counters(input int first = CSR_LOOKUPS, input int last = CSR_INVALIDATIONS);
    for (int address = first; address <= last; address++) begin
      write_register(8'(address), random32());
    end
    clear_counts();
  endtask

  function automatic logic [31:0] status_value(int occupancy, int epoch, bit busy, int credits);
    return {12'h000, 4'(credits), 3'b000, busy, 4'(epoch), 1'b0, 7'(occupancy)};
  endfunction

  // TAP helpers

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    u_tap.shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %04b, expected 0001", captured));
    end
  endtask

  // IDCODE and then the bits shifted in behind it
  task automatic tap_expect_idcode(input string when);
    logic [63:0] sent;
    logic [63:0] value;
    sent = {32'(random32()), 32'(random32())};
    u_tap.shift_dr(64, sent, value);
    if (value[31:0] !== TAP_IDCODE_VALUE || value[63:32] !== sent[31:0]) begin
      fail($sformatf("IDCODE %s shifts out %016h, expected %08h%08h", when, value, sent[31:0], TAP_IDCODE_VALUE));
    end
  endtask

  // Run-Test/Idle at the first edge after a TAP reset, then IDCODE
  task automatic tap_first_idcode(input string when);
    u_tap.idle(1);
    tap_expect_idcode(when);
  endtask

  // The header is sampled at the first edge that the node can take after a ring reset
  task automatic ring_first_access(input string when);
    @(posedge ring_clk);
    expect_register(CSR_ID, TPF_ID_VALUE, when);
  endtask

  // Near a core reset the node may still see the core in reset
  task automatic ring_read_in_core_reset(input string when);
    logic [31:0] sent;
    logic [31:0] value;
    logic [7:0] status;
    sent = random32();
    ring_access(1'b0, CSR_ID, sent, value, status);
    if (!(status === RING_STATUS_OK && value === TPF_ID_VALUE) &&
        !(status === RING_STATUS_CORE_RESET && value === sent)) begin
      fail($sformatf("%s: status %02h data %08h (sent %08h)", when, status, value, sent));
    end
  endtask

  task automatic tap_bist_control(input logic [1:0] value, output logic [1:0] captured);
    logic [63:0] data_out;
    tap_instruction(TAP_BIST_CONTROL);
    u_tap.shift_dr(2, 64'(value), data_out);
    captured = data_out[1:0];
  endtask

  task automatic tap_bist_status(output logic [28:0] value);
    logic [63:0] data_out;
    tap_instruction(TAP_BIST_STATUS);
    u_tap.shift_dr(29, 64'(random32()), data_out);
    value = data_out[28:0];
  endtask

  // Warm a set of pages into the cache, one request each, and wait for the fills
  task automatic warm(page_t pages[$]);
    for (int i = 0; i < pages.size(); i++) begin
      inject(pages[i], 8'(random32()), 16'(random32()), 0);
    end
    wait_drained(20000, "warm-up");
  endtask

  // Hold an all-hit stream for a window and count the requests taken
  task automatic measure_hits(input int window, output int taken);
    longint lookups_before;
    expect_all_hits = 1'b1;
    expect_no_walks = 1'b1;
    gap_percent = 0;
    traffic_on = 1'b1;
    cycles(64);
    lookups_before = count_lookups;
    cycles(window);
    taken = int'(count_lookups - lookups_before);
    expect_no_walks = 1'b0;
    traffic_on = 1'b0;
    cycles(16);
    expect_all_hits = 1'b0;
    wait_drained(4000, "hit stream");
  endtask

  // Runs

  task automatic run_workload();
    set_walker(20, 90, 1, 8);
    model.walk_fault_per_256 = 4;
    model.permission_loss_per_256 = 12;
    access_mix_percent = 15;
    make_streams(16, 8);
    stream_jump_percent = 1;
    stream_repeat_percent = 3;
    traffic_weight[KIND_STREAM] = 80;
    traffic_weight[KIND_RECENT] = 15;
    traffic_weight[KIND_NEW] = 5;
    gap_percent = 25;
    traffic_on = 1'b1;
    cycles(18000);
    wait_drained(6000, "workload");
    if (count_prefetch_walks == 0) begin
      fail("the workload sent no prefetch walk");
    end
    $display("FIGURE max_hit_latency %0d", max_hit_latency);
  endtask

  task automatic run_hit_stream(input int kind);
    page_t pages[$];
    page_t base;
    int taken;
    int rate;

    set_walker(4, 12, 1, 2);
    base = random_page() & ~PAGE_BITS'(8'hFF);
    case (kind)
      KIND_STREAM: begin
        for (int i = 0; i < 256; i++) begin
          pages.push_back(base + PAGE_BITS'(i));
        end
      end
      KIND_SAME: begin
        same_page = random_page();
        pages.push_back(same_page);
      end
      default: begin
        for (int i = 0; i < 256; i++) begin
          pages.push_back(base + PAGE_BITS'(i));
          pages.push_back((base ^ PAGE_BITS'(42'h155_5555_5500)) + PAGE_BITS'(i));
        end
        pages.shuffle();
      end
    endcase
    warm(pages);
    page_list = pages;

    clear_traffic();
    case (kind)
      KIND_STREAM: begin
        stream_in_region = 1'b1;
        region_base = base;
        region_pages = 256;
        make_streams(4, 1);
        for (int i = 0; i < 4; i++) begin
          stream_page[i] = base + PAGE_BITS'(64 * i);
          stream_stride[i] = 2 * i + 1;
        end
        traffic_weight[KIND_STREAM] = 1;
      end
      KIND_SAME: begin
        traffic_weight[KIND_SAME] = 1;
      end
      default: begin
        traffic_weight[KIND_LIST] = 1;
      end
    endcase

    // Two windows, the second with every stream armed
    measure_hits(1000, taken);
    measure_hits(3000, taken);
    rate = taken / 3;
    if (kind == KIND_STREAM) begin
      $display("FIGURE hit_lookups_per_kcycle %0d", rate);
      $display("FIGURE max_hit_latency %0d", max_hit_latency);
    end else begin
      $display("hit lookups per 1,000 cycles: %0d", rate);
    end
    if (taken < 3000) begin
      fail($sformatf("all-hit stream took %0d requests in 3,000 cycles", taken));
    end
  endtask

  // The specification leaves the walked-response time open, so the longest wait is reported and not judged
  function automatic void report_walked_wait(bit figure);
    if (figure) begin
      $display("FIGURE max_walked_wait %0d", max_walked_wait);
    end
    $display("longest wait after a walk response: %0d cycles, tag %03h, page %011h, answered at cycle %0d",
             max_walked_wait, slowest_walked_tag, slowest_walked_page, slowest_walked_cycle);
  endfunction

  task automatic run_miss_bursts();
    // Long same-page bursts on missing pages with slow walks
    set_walker(150, 300, 1, 3);
    clear_traffic();
    traffic_weight[KIND_BURST] = 1;
    burst_min = 100;
    burst_max = 240;
    pool_check = 1'b1;
    traffic_on = 1'b1;
    cycles(5000);
    pool_check = 1'b0;
    if (count_stalls == 0) begin
      fail("no burst was held back by req_ready");
    end
    wait_drained(4000, "bursts");

    // Walk faults, permission faults and merges, with random rsp_ready
    model.walk_fault_per_256 = 48;
    model.permission_loss_per_256 = 80;
    access_mix_percent = 50;
    set_walker(5, 60, 1, 6);
    clear_traffic();
    make_streams(8, 3);
    traffic_weight[KIND_STREAM] = 30;
    traffic_weight[KIND_BURST] = 30;
    traffic_weight[KIND_RECENT] = 30;
    traffic_weight[KIND_NEIGHBOR] = 10;
    burst_min = 2;
    burst_max = 12;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    withdraw_percent = 5;
    traffic_on = 1'b1;
    cycles(5000);
    wait_drained(4000, "faults");
    if (count_walk_faults == 0 || count_fault_responses == 0) begin
      fail("no walk fault or fault response was seen");
    end

    // Credits held back by the walker
    model.walk_fault_per_256 = 8;
    model.permission_loss_per_256 = 8;
    set_walker(5, 200, 40, 120);
    clear_traffic();
    traffic_weight[KIND_NEW] = 60;
    traffic_weight[KIND_BURST] = 40;
    burst_min = 1;
    burst_max = 6;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    traffic_on = 1'b1;
    cycles(4000);
    wait_drained(6000, "credits");

    // Sustained miss backlog, with a request offered in every cycle
    model.walk_fault_per_256 = 4;
    model.permission_loss_per_256 = 4;
    set_walker(40, 120, 1, 8);
    clear_traffic();
    make_streams(8, 2);
    traffic_weight[KIND_NEW] = 40;
    traffic_weight[KIND_BURST] = 30;
    traffic_weight[KIND_RECENT] = 30;
    burst_min = 20;
    burst_max = 80;
    ready_mode = READY_HIGH;
    traffic_on = 1'b1;
    cycles(4000);
    wait_drained(6000, "miss backlog");
    report_walked_wait(1'b0);
  endtask

  // Pages on both sides of each range boundary. After the acknowledge those inside walk and the rest hit.
  task automatic invalidation_ranges();
    page_t base;
    page_t range_page;
    page_t pages[$];
    int sizes[$];

    set_walker(4, 20, 1, 3);
    base = random_page() & ~PAGE_BITS'(20'hF_FFFF);
    for (int k = 0; k < 32; k++) begin
      pages.push_back(base + PAGE_BITS'(37 * k));
    end
    for (int j = 0; j < PAGE_BITS - SET_BITS; j++) begin
      pages.push_back((base + PAGE_BITS'(64 + j)) ^ (PAGE_BITS'(1) << (SET_BITS + j)));
    end
    warm(pages);
    for (int size = 0; size <= PAGE_BITS; size++) begin
      sizes.push_back(size);
    end
    sizes.push_back(63);
    foreach (sizes[i]) begin
      range_page = base;
      if (sizes[i] < PAGE_BITS) begin
        range_page = base | (random_page() & ((PAGE_BITS'(1) << sizes[i]) - 1));
      end
      ack_exact = IDLE_ACK_CYCLES;
      invalidate(range_page, sizes[i]);
      wait_drained(2000, "range invalidation");
      ack_exact = 0;
      foreach (pages[k]) begin
        if (in_range(pages[k], base, sizes[i])) begin
          expect_miss[pages[k]] = 1'b1;
        end else begin
          expect_hit[pages[k]] = 1'b1;
        end
        inject(pages[k], 8'(random32()), 16'(random32()), 0);
      end
      wait_drained(2000, "after a range invalidation");
      expect_hit.delete();
      expect_miss.delete();
    end
  endtask

  // Hits on the last sets of the scan while it ends, so that lookups meet the final clears
  task automatic invalidation_scan_end();
    page_t base;
    page_t pages[$];

    set_walker(4, 12, 1, 2);
    base = random_page() & ~PAGE_BITS'(12'hFFF);
    for (int k = 0; k < 4; k++) begin
      pages.push_back(base + PAGE_BITS'(256 * k + 255));
    end
    pages.push_back(base + PAGE_BITS'(254));
    warm(pages);
    page_list = pages;
    clear_traffic();
    traffic_weight[KIND_LIST] = 1;
    traffic_on = 1'b1;
    for (int round = 0; round < 10; round++) begin
      ready_mode = round % 2 == 0 ? READY_HIGH : READY_RANDOM;
      ready_percent = 60;
      invalidate(base | (random_page() & PAGE_BITS'(12'hFFF)), 12);
      wait_acknowledged(3000);
      cycles(random_between(20, 60));
    end
    wait_drained(4000, "scan end");
  endtask

  // Every miss-queue entry holds a walk across an epoch change, and none of them may fill
  task automatic old_entries_never_fill(input bit credits_held);
    page_t pages[$];
    bit late[page_t];

    set_walker(4, 12, 1, 2);
    walker_hold = 1'b1;
    credit_hold = credits_held;
    for (int i = 0; i < MISS_QUEUE_ENTRIES; i++) begin
      pages.push_back(random_page());
      inject(pages[i], 8'(i), 16'(i), 0);
      inject(pages[i], 8'(i), 16'(i + 1), 0);
    end
    cycles(200);
    invalidate(random_page(), PAGE_BITS);
    wait_accepted(100);

    // Requests still waiting for room are taken in the new epoch, and their walks may fill
    foreach (injected[i]) begin
      late[injected[i].page] = 1'b1;
    end
    if (holding) begin
      late[req_data_next[REQ_PAGE_LSB +: PAGE_BITS]] = 1'b1;
    end
    cycles(400);
    if (ack_id.size() == 0) begin
      fail("acknowledge sent while older walks were outstanding");
    end
    wait_drained(4000, "older walks");
    foreach (pages[i]) begin
      if (!late.exists(pages[i])) begin
        expect_miss[pages[i]] = 1'b1;
      end
      inject(pages[i], 8'(i), 16'(i + 2), 0);
    end
    wait_drained(4000, "pages of older walks");
    expect_miss.delete();
  endtask

  // Walker of the older-prefetch case: each credit and each response comes 200 to 240 cycles after its request, so
  // demand entries still wait at every credit while the scan holds back the answers that would free entries
  localparam int BACKLOG_WALK_MIN = 200;
  localparam int BACKLOG_WALK_MAX = 240;
  localparam int BACKLOG_CYCLES = 3000;

  // The specification sets no time for the acknowledge, so we hold it to what the design guarantees with this walker.
  // The older prefetch entries are freed at the epoch change. An older demand entry issues within one round-robin pass
  // of the 40 entries: the 8 held credits (16 cycles), then 5 credit rounds of at most 240 cycles plus 11 through the
  // port and the walker's one credit per cycle. Its walk answers within 240 cycles plus 19 behind other responses and
  // through the registers. Its waiter gets a slot within one pass of the 80 pool places, at one slot in two with fills
  // first (16 at most), and is formed 4 cycles later. Settle and drain add 12. The scan, at most 2 x 256 slots plus
  // fills, ends well before.
  localparam int BACKLOG_ACK_BOUND = 16 + 5 * (BACKLOG_WALK_MAX + 11) + BACKLOG_WALK_MAX + 19 +
                                     2 * (POOL_ENTRIES + 1 + 16) + 4 + 12;

  // Design review R6: at an invalidation the queue holds demand entries and unissued prefetch entries with every
  // credit out, and demand misses keep coming. The threshold is set above the queue size, so only the epoch change
  // can free the older prefetch entries, and the acknowledge must come while the backlog lasts.
  task automatic older_prefetch_behind_backlog();
    logic [31:0] status;
    int prefetch_entries;
    int waiting_demand;

    set_walker(BACKLOG_WALK_MIN, BACKLOG_WALK_MAX, BACKLOG_WALK_MIN, BACKLOG_WALK_MAX);
    write_register(CSR_CONTROL, CONTROL_RESET | 32'h7F0);
    credit_hold = 1'b1;
    make_streams(4, 2);
    clear_traffic();
    traffic_weight[KIND_STREAM] = 1;
    gap_percent = 70;
    traffic_on = 1'b1;
    cycles(120);
    traffic_on = 1'b0;
    cycles(20);

    // Unissued prefetch entries: the occupancy less the demand pages and the prefetch walks out. The unissued demand
    // entries must cover the two credit rounds that can come before the scan ends, since no entry is freed until
    // then, and with fewer the old prefetch entries could issue in a gap of the backlog.
    read_register(CSR_STATUS, status);
    prefetch_entries = int'(status[6:0]) - page_pending.num();
    for (int i = 0; i < 64; i++) begin
      if (walks[i].valid && walks[i].kind == WALK_KIND_PREFETCH && !page_pending.exists(walks[i].page)) begin
        prefetch_entries--;
      end
    end
    waiting_demand = int'(status[6:0]) - prefetch_entries - walker_outstanding();
    $display("older prefetch case: %0d entries, %0d unissued prefetch and %0d unissued demand entries, %0d credits out",
             status[6:0], prefetch_entries, waiting_demand, WALK_CREDITS - block_credits);
    if (prefetch_entries < 4 || waiting_demand < 2 * WALK_CREDITS || block_credits != 0) begin
      fail($sformatf("bench error: older prefetch case with %0d unissued prefetch and %0d demand entries, %0d credits",
                     prefetch_entries, waiting_demand, block_credits));
    end

    // Demand misses on every cycle across the invalidation, and the credits back once it is taken
    clear_traffic();
    traffic_weight[KIND_NEW] = 1;
    traffic_on = 1'b1;
    invalidate(random_page(), 0);
    wait_accepted(100);
    credit_hold = 1'b0;
    ack_bound = BACKLOG_ACK_BOUND;
    max_ack_latency = 0;
    cycles(BACKLOG_CYCLES);
    if (ack_id.size() != 0) begin
      fail($sformatf("no acknowledge after %0d cycles of demand backlog, bound %0d", BACKLOG_CYCLES,
                     BACKLOG_ACK_BOUND));
    end
    wait_drained(6000, "older prefetch entries behind a demand backlog");
    $display("older prefetch case: acknowledge after %0d cycles, bound %0d", max_ack_latency, BACKLOG_ACK_BOUND);
    ack_bound = 0;
    write_register(CSR_CONTROL, CONTROL_RESET);
  endtask

  task automatic run_invalidation();
    page_t pages[$];
    page_t target;
    page_t prefetched;
    int found;
    logic [15:0] context_id;

    invalidation_ranges();
    invalidation_scan_end();
    old_entries_never_fill(1'b0);
    old_entries_never_fill(1'b1);

    // Invalidations in mid-traffic
    set_walker(10, 80, 1, 6);
    model.permission_loss_per_256 = 8;
    access_mix_percent = 10;
    clear_traffic();
    make_streams(8, 4);
    stream_jump_percent = 2;
    traffic_weight[KIND_STREAM] = 40;
    traffic_weight[KIND_RECENT] = 50;
    traffic_weight[KIND_NEW] = 10;
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    traffic_on = 1'b1;
    for (int i = 0; i < 8; i++) begin
      cycles(random_between(100, 700));
      target = recent[random_below(recent_count < RECENT_PAGES ? recent_count : RECENT_PAGES)];
      case (i % 4)
        0: invalidate(target, 0);
        1: invalidate(target, random_between(1, 12));
        2: invalidate(target, 42 + random_between(0, 21));
        default: invalidate(random_page(), random_between(0, 30));
      endcase
    end
    cycles(800);
    wait_drained(8000, "invalidations in traffic");

    // rsp_ready held low across an invalidation of cached pages
    pages.delete();
    target = random_page();
    for (int i = 0; i < 48; i++) begin
      pages.push_back(target + PAGE_BITS'(i * 7));
    end
    warm(pages);
    page_list = pages;
    clear_traffic();
    traffic_weight[KIND_LIST] = 1;
    ready_mode = READY_LOW;
    traffic_on = 1'b1;
    cycles(60);
    traffic_on = 1'b0;
    invalidate(target, 10);
    cycles(900);
    if (ack_id.size() == 0) begin
      fail("acknowledge sent while responses formed before it were held by rsp_ready");
    end
    ready_mode = READY_HIGH;
    wait_drained(4000, "rsp_ready low");

    // A demand catching its own prefetch across an invalidation
    set_walker(3, 8, 1, 2);
    hold_prefetch = 1'b1;
    prefetch_walk_pages.delete();
    target = random_page();
    context_id = 16'(random32());
    for (int i = 0; i < 6; i++) begin
      inject(target + PAGE_BITS'(3 * i), 8'h5A, context_id, cycle + 40 * i);
    end
    found = 0;
    for (int i = 0; i < 600 && found == 0; i++) begin
      cycles(1);
      if (prefetch_walk_pages.size() != 0) begin
        found = 1;
      end
    end
    if (found == 0) begin
      fail("the stream sent no prefetch walk");
    end else begin
      prefetched = prefetch_walk_pages[0];
      inject(prefetched, 8'hA5, 16'h1234, 0);
      inject(prefetched, 8'hA6, 16'h1235, 0);
      cycles(30);
      invalidate(prefetched, 0);
      cycles(300);
      void'(release_walk(prefetched, WALK_KIND_PREFETCH));
    end
    wait_drained(4000, "demand against its own prefetch");

    // An old translation waiting for its walk across the scan's end
    set_walker(3, 8, 1, 2);
    target = random_page();
    hold_page[target] = 1'b1;
    for (int i = 0; i < 5; i++) begin
      inject(target, 8'(i), 16'(i), 0);
    end
    cycles(40);
    invalidate(target, 0);
    clear_traffic();
    traffic_weight[KIND_RECENT] = 1;
    gap_percent = 50;
    traffic_on = 1'b1;
    cycles(1200);
    if (ack_id.size() == 0) begin
      fail("acknowledge sent while an older walk was outstanding");
    end
    hold_page.delete();
    cycles(200);
    wait_drained(4000, "older walk across the scan");

    // Sustained demand-miss backlog
    set_walker(40, 120, 1, 8);
    clear_traffic();
    make_streams(8, 2);
    traffic_weight[KIND_NEW] = 40;
    traffic_weight[KIND_STREAM] = 30;
    traffic_weight[KIND_RECENT] = 30;
    ready_mode = READY_HIGH;
    ack_bound = 4000;
    max_ack_latency = 0;
    traffic_on = 1'b1;
    cycles(1500);
    for (int i = 0; i < 3; i++) begin
      invalidate(random_page(), random_between(PAGE_BITS, 63));
      cycles(1500);
    end
    wait_drained(6000, "invalidation under a miss backlog");
    $display("FIGURE invalidation_ack_cycles %0d", max_ack_latency);
    report_walked_wait(1'b1);
    ack_bound = 0;

    older_prefetch_behind_backlog();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] sent;
    logic [7:0] status;
    logic [28:0] bist_status;

    set_walker(4, 12, 1, 2);
    stream_restart(1'b1);
    streams_across_reset();

    set_walker(30, 150, 1, 20);
    model.walk_fault_per_256 = 8;
    access_mix_percent = 10;
    make_streams(8, 4);
    write_register(CSR_CONTROL, 32'h0000_2301);
    for (int round = 0; round < 5; round++) begin
      clear_traffic();
      stream_jump_percent = 2;
      traffic_weight[KIND_STREAM] = 50;
      traffic_weight[KIND_RECENT] = 30;
      traffic_weight[KIND_NEW] = 20;
      gap_percent = 10;
      ready_mode = round == 2 ? READY_LOW : READY_RANDOM;
      ready_percent = 70;
      traffic_on = 1'b1;
      if (round == 1 || round == 3) begin
        invalidate(random_page(), 42);
      end
      cycles(random_between(600, 1200));
      for (int i = 0; i < 2000 && walker_outstanding() < 3; i++) begin
        cycles(1);
      end

      if (round == 4) begin
        // Long reset with the ring and the TAP working through it
        fork
          core_reset(400);
          begin
            cycles(30);
            sent = random32();
            u_ring.access(5'd0, 1'b0, CSR_ID, sent, value, status);
            if (status !== RING_STATUS_CORE_RESET || value !== sent) begin
              fail($sformatf("read during core reset returned status %02h data %08h (sent %08h)", status, value,
                             sent));
            end
            tap_instruction(TAP_IDCODE);
            tap_expect_idcode("during core reset");
            tap_bist_status(bist_status);
            if (bist_status[0] !== 1'b0) begin
              fail("BIST_STATUS reads done during core reset");
            end
          end
        join
      end else begin
        core_reset(CORE_RESET_CYCLES + random_between(0, 40));
      end
      check_first_access("no request taken at the first edge after the core reset ended");
      cycles(200);
      if (round == 0) begin
        expect_register(CSR_CONTROL, CONTROL_RESET, "CONTROL after core reset");
      end
    end
    wait_drained(6000, "after core resets");
    expect_register(CSR_STATUS, status_value(0, 0, 1'b0, WALK_CREDITS), "STATUS after traffic");
  endtask

  task automatic run_ring_tap_reset();
    logic [7:0] bytes[];
    logic [7:0] want[];
    logic [7:0] mask[];
    logic [7:0] reply[];
    longint first_edge;
    longint lookups_before;
    logic [1:0] captured;
    bit ignored;

    set_walker(10, 60, 1, 6);
    make_streams(8, 4);
    clear_traffic();
    stream_jump_percent = 2;
    traffic_weight[KIND_STREAM] = 60;
    traffic_weight[KIND_RECENT] = 40;
    gap_percent = 20;
    traffic_on = 1'b1;
    cycles(500);

    // Ring reset alone, with a packet in flight
    for (int round = 0; round < 3; round++) begin
      bytes = new[RING_PACKET_BYTES];
      want = new[RING_PACKET_BYTES];
      mask = new[RING_PACKET_BYTES];
      bytes = {8'h80, CSR_CONTROL, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      foreach (mask[i]) begin
        want[i] = bytes[i];
        mask[i] = 8'h00;
      end
      u_ring.send(bytes, want, mask, first_edge);
      repeat (random_between(1, 12)) @(posedge ring_clk);
      lookups_before = count_lookups;
      ring_reset(RING_RESET_CYCLES + round);
      if (count_lookups == lookups_before) begin
        fail("no request taken during the ring reset");
      end
      ring_first_access("first access after ring reset");
      expect_register(CSR_CONTROL, CONTROL_RESET, "CONTROL after ring reset");
    end

    // TAP reset alone, in the middle of a shift
    for (int round = 0; round < 3; round++) begin
      tap_instruction(TAP_BYPASS);
      u_tap.move(1'b1);
      u_tap.move(1'b0);
      u_tap.move(1'b0);
      repeat (random_between(1, 6)) u_tap.step(1'b0, 1'b1, ignored);
      #(3.0);
      lookups_before = count_lookups;
      tap_reset(TAP_RESET_NS + real'(round) * 7.0);
      tap_first_idcode("first access after TAP reset");
      if (count_lookups == lookups_before) begin
        fail("no request taken during the TAP reset");
      end
    end
    wait_drained(6000, "ring and TAP resets");

    // TAP reset with TCK stopped releases a selected BIST
    tap_bist_control(2'b01, captured);
    u_tap.idle(1);
    cycles(10);
    for (int i = 0; i < 100; i++) begin
      if (req_ready || inv_ready) begin
        fail($sformatf("req_ready %b inv_ready %b while BIST is selected", req_ready, inv_ready));
        break;
      end
      cycles(1);
    end
    tap_bist_control(2'b01, captured);
    if (captured !== 2'b01) begin
      fail($sformatf("BIST_CONTROL captured %02b, expected 01", captured));
    end
    @(negedge tap_tck);
    tck_running = 1'b0;
    #(55.0);
    tap_reset(TAP_RESET_NS);
    cycles(8);
    if (!req_ready || !inv_ready) begin
      fail("ports still held after TAP reset with TCK stopped");
    end
    traffic_on = 1'b1;
    cycles(400);
    #(33.0);
    tck_running = 1'b1;
    tap_first_idcode("after TAP reset with TCK stopped");
    tap_bist_control(2'b00, captured);
    if (captured !== 2'b00) begin
      fail($sformatf("BIST_CONTROL captured %02b after TAP reset, expected 00", captured));
    end
    wait_drained(6000, "after TAP reset");
  endtask

  task automatic run_reset_lengths();
    logic [7:0] bytes[];
    logic [7:0] want[];
    logic [7:0] mask[];
    logic [7:0] reply[];
    logic [31:0] sent;
    logic [31:0] value;
    longint first_edge;
    bit write;
    bit ignored;

    // Random start state
    set_walker(10, 120, 1, 12);
    model.walk_fault_per_256 = 12;
    model.permission_loss_per_256 = 12;
    access_mix_percent = 20;
    make_streams(8, 4);
    clear_traffic();
    stream_jump_percent = 3;
    traffic_weight[KIND_STREAM] = 40;
    traffic_weight[KIND_RECENT] = 30;
    traffic_weight[KIND_NEW] = 20;
    traffic_weight[KIND_BURST] = 10;
    burst_min = 2;
    burst_max = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    traffic_on = 1'b1;
    cycles(1500);
    invalidate(random_page(), 20);

    // Core reset alone
    cycles(100);
    core_reset(CORE_RESET_CYCLES);
    check_first_access("no request taken at the first edge after a minimum core reset");
    cycles(600);

    // Ring reset alone, with a packet in flight
    bytes = {8'h80, CSR_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    want = new[RING_PACKET_BYTES];
    mask = new[RING_PACKET_BYTES];
    foreach (mask[i]) begin
      want[i] = bytes[i];
      mask[i] = 8'h00;
    end
    u_ring.send(bytes, want, mask, first_edge);
    repeat (5) @(posedge ring_clk);
    ring_reset(RING_RESET_CYCLES);
    ring_first_access("first access after a minimum ring reset");

    // TAP reset alone, in the middle of a shift
    tap_instruction(TAP_BYPASS);
    u_tap.move(1'b1);
    u_tap.move(1'b0);
    repeat (3) u_tap.step(1'b0, 1'b1, ignored);
    #(4.0);
    tap_reset(TAP_RESET_NS);
    tap_first_idcode("first access after a minimum TAP reset");
    cycles(300);

    // All three together
    fork
      begin
        core_reset(CORE_RESET_CYCLES);
        check_first_access("no request taken at the first edge after the three resets");
      end
      begin
        ring_reset(RING_RESET_CYCLES);
        @(posedge ring_clk);
        ring_read_in_core_reset("first ring access after the three resets");
        expect_register(CSR_ID, TPF_ID_VALUE, "second ring access after the three resets");
      end
      begin
        tap_reset(TAP_RESET_NS);
        tap_first_idcode("first TAP access after the three resets");
      end
    join
    expect_register(CSR_CONTROL, CONTROL_RESET, "CONTROL after the three resets");
    cycles(400);
    wait_drained(6000, "after minimum resets");

    // A register access cut by a core reset at each core cycle of its transfer
    for (int offset = 0; offset < 44; offset++) begin
      write = offset % 2 == 1;
      sent = random32();
      bytes = new[RING_PACKET_BYTES];
      bytes[0] = {2'b10, write, 5'd0};
      bytes[1] = write ? CSR_CONTROL : CSR_ID;
      for (int i = 0; i < 4; i++) begin
        bytes[2 + i] = sent[8 * i +: 8];
      end
      bytes[6] = 8'h00;
      want = new[RING_PACKET_BYTES];
      mask = new[RING_PACKET_BYTES];
      foreach (mask[i]) begin
        want[i] = bytes[i];
        mask[i] = 8'hFF;
      end
      want[0] = bytes[0] | 8'h20;
      for (int i = 2; i < RING_PACKET_BYTES; i++) begin
        mask[i] = 8'h00;
      end
      u_ring.send(bytes, want, mask, first_edge);

      // A read starts at the address byte, a write at its last data byte
      while (u_ring.edge_count < first_edge + (write ? 5 : 1)) begin
        @(posedge ring_clk);
      end
      repeat (offset / 2) @(posedge core_clk);
      core_reset(CORE_RESET_CYCLES);
      u_ring.collect(first_edge, RING_PACKET_BYTES, reply);
      value = {reply[5], reply[4], reply[3], reply[2]};
      if (reply[6] == RING_STATUS_OK) begin
        if (!write && value !== TPF_ID_VALUE) begin
          fail($sformatf("read cut by core reset returned OK with data %08h", value));
        end
        if (write && value !== sent) begin
          fail($sformatf("write cut by core reset returned OK with data %08h (sent %08h)", value, sent));
        end
      end else if (reply[6] == RING_STATUS_CORE_RESET) begin
        if (value !== sent) begin
          fail($sformatf("access cut by core reset returned CORE_RESET with data %08h (sent %08h)", value, sent));
        end
      end else begin
        fail($sformatf("access cut by core reset %0d core cycles in returned status %02h", offset / 2, reply[6]));
      end
      repeat (8) @(posedge ring_clk);
      if (write) begin
        expect_register(CSR_CONTROL, CONTROL_RESET, "CONTROL after a write cut by core reset");
      end
    end
    expect_register(CSR_ID, TPF_ID_VALUE, "ID after the cut accesses");
    clear_traffic();
    make_streams(8, 4);
    traffic_weight[KIND_STREAM] = 60;
    traffic_weight[KIND_RECENT] = 40;
    ready_mode = READY_HIGH;
    traffic_on = 1'b1;
    cycles(800);
    wait_drained(6000, "after cut accesses");
  endtask

  // A single sparse stream, whose prefetch pages follow from the distance
  task automatic prefetch_stream(input int distance, input bit walks_expected, input int accesses,
                                 input int stride = 0, input bit repeats = 1'b0);
    page_t base;
    logic [15:0] context_id;
    logic [7:0] requester;
    int acting;
    longint start;

    acting = distance == 0 ? 1 : (distance > 4 ? 4 : distance);
    base = random_page();
    if (stride == 0) begin
      stride = random_between(1, 9) * (chance(50) ? -1 : 1);
    end
    context_id = 16'(random32());
    requester = 8'(random32());
    expected_prefetch.delete();
    if (walks_expected) begin
      for (int j = 2; j < accesses; j++) begin
        expected_prefetch[base + PAGE_BITS'(longint'(j + acting) * longint'(stride))] = 0;
      end
    end
    check_prefetch_pages = 1'b1;
    prefetch_allowed = walks_expected;
    start = cycle;
    for (int j = 0; j < accesses; j++) begin
      inject(base + PAGE_BITS'(longint'(j) * longint'(stride)), requester, context_id, start + 40 * j);
      if (repeats) begin
        inject(base + PAGE_BITS'(longint'(j) * longint'(stride)), requester, context_id, start + 40 * j + 20);
      end
    end
    wait_drained(6000, "prefetch stream");
    if (walks_expected) begin
      foreach (expected_prefetch[page]) begin
        if (expected_prefetch[page] == 0) begin
          fail($sformatf("distance %0d: no prefetch walk for predicted page %011h", distance, page));
        end
      end
    end
    check_prefetch_pages = 1'b0;
    prefetch_allowed = 1'b1;
  endtask

  // Four probes that miss, with the occupancy at the threshold or well below it (just below it the outcome is free)
  task automatic prefetch_threshold(input int occupancy, input int threshold);
    page_t base;
    page_t pages[$];
    int stride;
    int fitting;
    logic [15:0] context_id;
    longint start;

    write_register(CSR_CONTROL, 32'h0000_4001 | (32'(threshold) << 4));
    base = random_page();
    stride = random_between(1, 5);
    for (int j = 0; j < 6; j++) begin
      pages.push_back(base + PAGE_BITS'(j * stride));
    end
    warm(pages);
    walker_hold = 1'b1;
    for (int i = 0; i < occupancy; i++) begin
      inject(random_page(), 8'(random32()), 16'(random32()), 0);
    end
    cycles(60);
    clear_counters(CSR_PREFETCH_WALKS, CSR_PREFETCH_DROPS);
    walker_hold = 1'b1;
    fitting = threshold - occupancy >= 5 ? 4 : 0;
    context_id = 16'(random32());
    start = cycle;
    for (int j = 0; j < 6; j++) begin
      inject(pages[j], 8'h77, context_id, start + 40 * j);
    end
    cycles(400);
    expect_register(CSR_STATUS, status_value(occupancy + fitting, epoch_count, 1'b0, WALK_CREDITS),
                    "STATUS at the threshold");
    expect_register(CSR_PREFETCH_WALKS, fitting, "PREFETCH_WALKS at the threshold");
    expect_register(CSR_PREFETCH_DROPS, 4 - fitting, "PREFETCH_DROPS at the threshold");
    if (count_prefetch_walks != fitting) begin
      fail($sformatf("%0d prefetch walks with occupancy %0d and threshold %0d", count_prefetch_walks, occupancy,
                     threshold));
    end
    wait_drained(4000, "threshold");
  endtask

  // A stream trained before a core reset or an invalidation starts again untrained after it
  task automatic stream_restart(input bit core_reset_between);
    page_t base;
    int stride;
    logic [15:0] context_id;
    logic [7:0] requester;
    longint start;

    base = random_page();
    stride = random_between(2, 7);
    context_id = 16'(random32());
    requester = 8'(random32());
    expected_prefetch.delete();
    for (int j = 2; j < 10; j++) begin
      if (j < 4 || j >= 6) begin
        expected_prefetch[base + PAGE_BITS'((j + 4) * stride)] = 0;
      end
    end
    check_prefetch_pages = 1'b1;
    start = cycle;
    for (int j = 0; j < 4; j++) begin
      inject(base + PAGE_BITS'(j * stride), requester, context_id, start + 40 * j);
    end
    wait_drained(2000, "stream before restart");
    if (core_reset_between) begin
      core_reset(CORE_RESET_CYCLES);
      cycles(10);
    end else begin
      invalidate(random_page(), 0);
      wait_acknowledged(2000);
    end
    start = cycle;
    for (int j = 4; j < 10; j++) begin
      inject(base + PAGE_BITS'(j * stride), requester, context_id, start + 40 * (j - 4));
    end
    wait_drained(2000, "stream after restart");
    foreach (expected_prefetch[page]) begin
      if (expected_prefetch[page] == 0) begin
        fail($sformatf("no prefetch walk for page %011h after the stream restarted", page));
      end
    end
    check_prefetch_pages = 1'b0;
  endtask

  // All 256 streams trained and armed, then a core reset. The first access of each afterwards predicts nothing.
  task automatic streams_across_reset();
    page_t base[STREAMS];
    int stride[STREAMS];
    longint start;

    for (int stream = 0; stream < STREAMS; stream++) begin
      base[stream] = random_page();
      stride[stream] = random_between(1, 6);
    end
    for (int j = 0; j < 4; j++) begin
      start = cycle;
      for (int stream = 0; stream < STREAMS; stream++) begin
        inject(base[stream] + PAGE_BITS'(j * stride[stream]), 8'(stream), 16'h0000, start + 2 * stream);
      end
      wait_drained(4000, "training every stream");
    end
    core_reset(CORE_RESET_CYCLES);
    cycles(10);
    prefetch_allowed = 1'b0;
    start = cycle;
    for (int stream = 0; stream < STREAMS; stream++) begin
      inject(base[stream] + PAGE_BITS'(4 * stride[stream]), 8'(stream), 16'h0000, start + 3 * stream);
    end
    wait_drained(4000, "every stream after a core reset");
    prefetch_allowed = 1'b1;
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] sent;
    logic [31:0] control;
    logic [7:0] status;
    logic [7:0] bytes[];
    logic [7:0] undecoded[$];
    int accesses;
    page_t pages[$];

    // Reset values
    expect_register(CSR_ID, TPF_ID_VALUE, "ID");
    expect_register(CSR_CONTROL, CONTROL_RESET, "CONTROL reset value");
    expect_register(CSR_STATUS, STATUS_RESET, "STATUS reset value");
    for (int address = CSR_LOOKUPS; address <= CSR_INVALIDATIONS; address++) begin
      expect_register(8'(address), 32'h0, "counter reset value");
    end

    // Writes to read-only registers are ignored
    write_register(CSR_ID, random32());
    write_register(CSR_STATUS, random32());
    expect_register(CSR_ID, TPF_ID_VALUE, "ID after a write");
    expect_register(CSR_STATUS, STATUS_RESET, "STATUS after a write");

    // Undecoded addresses
    undecoded = {8'h03, 8'h04, 8'h08, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h41, 8'h80, 8'h91, 8'hFF};
    foreach (undecoded[i]) begin
      sent = random32();
      ring_access(i % 2 == 1, undecoded[i], sent, value, status);
      if (status !== RING_STATUS_NO_REGISTER) begin
        fail($sformatf("access to address %02h returned status %02h", undecoded[i], status));
      end
    end

    // CONTROL fields
    foreach (undecoded[i]) begin
      sent = i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'h0 : random32());
      write_register(CSR_CONTROL, sent);
      expect_register(CSR_CONTROL, sent & CONTROL_MASK, "CONTROL read back");
    end
    write_register(CSR_CONTROL, CONTROL_RESET);

    // Packets for other nodes, answered packets and bytes between packets pass
    for (int hop = 1; hop < 32; hop += 5) begin
      sent = random32();
      u_ring.access(5'(hop), hop % 2 == 1, CSR_CONTROL, sent, value, status);
      if (value !== sent || status !== 8'h00) begin
        fail($sformatf("packet for hop %0d came back with data %08h status %02h", hop, value, status));
      end
    end
    bytes = {8'hA0, CSR_CONTROL, 8'h12, 8'h34, 8'h56, 8'h78, 8'h00};
    u_ring.pass_through(bytes);
    bytes = {8'hE0, CSR_LOOKUPS, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02};
    u_ring.pass_through(bytes);
    bytes = {8'h11, 8'h7F, 8'h00, 8'h05, 8'h20, 8'h40};
    u_ring.pass_through(bytes);
    expect_register(CSR_CONTROL, CONTROL_RESET, "CONTROL after packets for other nodes");
    expect_register(CSR_LOOKUPS, 32'h0, "LOOKUPS after packets for other nodes");

    // Prefetch distance, clamping, threshold and enable, seen at the walk port
    set_walker(2, 6, 1, 2);
    accesses = 10;
    for (int distance = 0; distance < 8; distance++) begin
      if (distance == 2 || distance == 6) begin
        continue;
      end
      control = (CONTROL_RESET & ~32'h7000) | (32'(distance) << 12);
      write_register(CSR_CONTROL, control);
      clear_counters(CSR_PREFETCH_WALKS, CSR_PREFETCH_DROPS);
      prefetch_stream(distance, 1'b1, accesses);
      expect_register(CSR_PREFETCH_WALKS, accesses - 2, "PREFETCH_WALKS of one stream");
      expect_register(CSR_PREFETCH_DROPS, 32'h0, "PREFETCH_DROPS of one stream");
    end
    expect_register(CSR_LOOKUPS, 6 * accesses, "LOOKUPS of the streams");

    // Stride width, and repeats of the last page
    write_register(CSR_CONTROL, CONTROL_RESET);
    clear_counters(CSR_LOOKUPS, CSR_PREFETCH_DROPS);
    prefetch_stream(4, 1'b1, accesses, 32767);
    prefetch_stream(4, 1'b1, accesses, -32768);
    prefetch_stream(4, 1'b0, accesses, 32768);
    prefetch_stream(4, 1'b0, accesses, -40000);
    prefetch_stream(4, 1'b1, accesses, 0, 1'b1);
    expect_register(CSR_PREFETCH_WALKS, 3 * (accesses - 2), "PREFETCH_WALKS of the wide strides");
    expect_register(CSR_PREFETCH_DROPS, 32'h0, "PREFETCH_DROPS of the wide strides");
    expect_register(CSR_LOOKUPS, 6 * accesses, "LOOKUPS of the wide strides");

    stream_restart(1'b0);

    // Threshold against an occupancy held by demand walks
    prefetch_threshold(7, 7);
    prefetch_threshold(3, 8);

    write_register(CSR_CONTROL, CONTROL_RESET & ~32'h7F0);
    clear_counters(CSR_PREFETCH_WALKS, CSR_PREFETCH_DROPS);
    prefetch_stream(4, 1'b0, accesses);
    expect_register(CSR_PREFETCH_WALKS, 32'h0, "PREFETCH_WALKS with threshold 0");
    expect_register(CSR_PREFETCH_DROPS, accesses - 2, "PREFETCH_DROPS with threshold 0");
    write_register(CSR_CONTROL, CONTROL_RESET & ~32'h1);
    clear_counters(CSR_HITS, CSR_PREFETCH_DROPS);
    prefetch_stream(4, 1'b0, accesses);
    expect_register(CSR_PREFETCH_WALKS, 32'h0, "PREFETCH_WALKS with prefetch disabled");
    expect_register(CSR_PREFETCH_DROPS, 32'h0, "PREFETCH_DROPS with prefetch disabled");
    expect_register(CSR_HITS, 32'h0, "HITS of a stream of new pages");
    expect_register(CSR_MISSES, accesses, "MISSES of a stream of new pages");

    // Counters against the traffic, prefetch off
    set_walker(5, 60, 1, 6);
    model.walk_fault_per_256 = 24;
    clear_counters();
    make_streams(6, 3);
    clear_traffic();
    stream_jump_percent = 3;
    traffic_weight[KIND_STREAM] = 30;
    traffic_weight[KIND_RECENT] = 40;
    traffic_weight[KIND_BURST] = 20;
    traffic_weight[KIND_NEW] = 10;
    burst_min = 2;
    burst_max = 10;
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    traffic_on = 1'b1;
    cycles(700);
    invalidate(random_page(), 4);
    cycles(700);
    invalidate(recent[0], 42);
    cycles(700);
    wait_drained(6000, "counter traffic");
    expect_register(CSR_LOOKUPS, 32'(count_lookups), "LOOKUPS");
    expect_register(CSR_HITS, 32'(count_hit_responses), "HITS");
    expect_register(CSR_MISSES, 32'(count_demand_walks), "MISSES");
    expect_register(CSR_MERGES, 32'(count_lookups - count_hit_responses - count_demand_walks), "MERGES");
    expect_register(CSR_PREFETCH_WALKS, 32'h0, "PREFETCH_WALKS with prefetch off");
    expect_register(CSR_PREFETCH_DROPS, 32'h0, "PREFETCH_DROPS with prefetch off");
    expect_register(CSR_WALK_FAULTS, 32'(count_walk_faults), "WALK_FAULTS");
    expect_register(CSR_INVALIDATIONS, 32'(count_invalidations), "INVALIDATIONS");
    expect_register(CSR_STATUS, status_value(0, epoch_count, 1'b0, WALK_CREDITS), "STATUS when idle");
    clear_counters();
    for (int address = CSR_LOOKUPS; address <= CSR_INVALIDATIONS; address++) begin
      expect_register(8'(address), 32'h0, "counter after clear");
    end

    // STATUS with the walk link frozen
    model.walk_fault_per_256 = 0;
    walker_hold = 1'b1;
    credit_hold = 1'b1;
    for (int i = 0; i < 11; i++) begin
      pages.push_back(random_page());
      inject(pages[i], 8'(i), 16'(3 * i), 0);
      inject(pages[i], 8'(i), 16'(3 * i), 0);
    end
    cycles(100);
    expect_register(CSR_STATUS, status_value(11, epoch_count, 1'b0, 0), "STATUS with walks held");
    invalidate(pages[3], 0);
    cycles(700);
    expect_register(CSR_STATUS, status_value(11, epoch_count, 1'b1, 0), "STATUS with an invalidation waiting");
    expect_register(CSR_MISSES, 32'd11, "MISSES with walks held");
    expect_register(CSR_MERGES, 32'd11, "MERGES with walks held");
    wait_drained(4000, "frozen walks");
    expect_register(CSR_STATUS, status_value(0, epoch_count, 1'b0, WALK_CREDITS), "STATUS after the walks");

    // Access during a core reset
    write_register(CSR_CONTROL, 32'h0000_1551);
    fork
      core_reset(300);
      begin
        cycles(40);
        sent = random32();
        u_ring.access(5'd0, 1'b0, CSR_CONTROL, sent, value, status);
        if (status !== RING_STATUS_CORE_RESET || value !== sent) begin
          fail($sformatf("read during core reset returned status %02h data %08h (sent %08h)", status, value, sent));
        end
        sent = random32();
        u_ring.access(5'd0, 1'b1, CSR_CONTROL, sent, value, status);
        if (status !== RING_STATUS_CORE_RESET || value !== sent) begin
          fail($sformatf("write during core reset returned status %02h data %08h (sent %08h)", status, value, sent));
        end
      end
    join
    repeat (6) @(posedge ring_clk);
    expect_register(CSR_CONTROL, CONTROL_RESET, "CONTROL after core reset");
    expect_register(CSR_STATUS, STATUS_RESET, "STATUS after core reset");
    expect_register(CSR_INVALIDATIONS, 32'h0, "INVALIDATIONS after core reset");
  endtask

  // Planted SRAM faults
  // A fault is written MACRO:KIND:ADDRESS:BIT, and a coupling fault adds the ADDRESS:BIT of its aggressor. MACRO is
  // tag0 to tag3, data0 to data3 or regfile0 to regfile3, in the order of the pass bits. The mbist run plants each
  // fault of this list in turn, or only the one given as +sram_fault=FAULT. Each macro gets one, and each macro type
  // both stuck-at kinds and a coupling fault from above and from below.
  string sram_faults[$] = '{
    "tag0:stuck0:0:0", "tag1:stuck1:255:33", "tag2:coupling:17:5:200:5", "tag3:coupling:128:20:3:7",
    "data0:coupling:255:31:0:0", "data1:coupling:64:16:65:16", "data2:stuck0:99:31", "data3:stuck1:1:0",
    "regfile0:stuck1:127:63", "regfile1:coupling:0:0:127:63", "regfile2:coupling:100:40:20:41", "regfile3:stuck0:64:32"
  };

  // Plants the fault and returns its pass bit, or -1 after a bench error
  function automatic int plant_sram_fault(string text);
    string fields[$];
    string field;
    string instance_name;
    fault_kind_e kind;
    int numbers[4];
    int macro;
    int number;
    string problem;

    field = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, string'(text[i])};
      end
    end
    macro = -1;
    for (int index = 0; index < 4; index++) begin
      if (fields[0] == $sformatf("tag%0d", index)) begin
        macro = index;
        instance_name = $sformatf("gen_way[%0d].u_tag_sram.", index);
      end else if (fields[0] == $sformatf("data%0d", index)) begin
        macro = 4 + index;
        instance_name = $sformatf("gen_way[%0d].u_data_sram.", index);
      end else if (fields[0] == $sformatf("regfile%0d", index)) begin
        macro = 8 + index;
        instance_name = $sformatf("gen_regfile[%0d].u_regfile.", index);
      end
    end
    case (fields.size() > 1 ? fields[1] : "")
      "stuck0": kind = FAULT_STUCK0;
      "stuck1": kind = FAULT_STUCK1;
      "coupling": kind = FAULT_COUPLING;
      default: kind = FAULT_NONE;
    endcase
    if (macro < 0 || kind == FAULT_NONE || fields.size() != (kind == FAULT_COUPLING ? 6 : 4)) begin
      fail($sformatf("bench error: cannot read SRAM fault %s", text));
      return -1;
    end
    numbers = '{0, 0, 0, 0};
    for (int i = 2; i < fields.size(); i++) begin
      if ($sscanf(fields[i], "%d", number) != 1) begin
        fail($sformatf("bench error: cannot read SRAM fault %s", text));
        return -1;
      end
      numbers[i - 2] = number;
    end
    problem = plant(instance_name, kind, numbers[0], numbers[1], numbers[2], numbers[3]);
    if (problem != "") begin
      fail($sformatf("bench error: SRAM fault %s: %s", text, problem));
      return -1;
    end
    return macro;
  endfunction

  // A new rising start with select held, then done
  task automatic bist_rerun(output logic [28:0] bist_status);
    logic [1:0] captured;
    int polls;
    tap_bist_control(2'b01, captured);
    tap_bist_control(2'b11, captured);
    polls = 0;
    do begin
      tap_bist_status(bist_status);
      polls++;
    end while (bist_status[0] !== 1'b1 && polls < 12);
  endtask

  // BIST must fail exactly the macro that holds the fault, in the same number of cycles
  task automatic bist_with_faults(input int bist_cycles);
    string wanted;
    logic [28:0] bist_status;
    logic [11:0] expected;
    int macro;

    if ($value$plusargs("sram_fault=%s", wanted)) begin
      sram_faults = '{wanted};
    end
    foreach (sram_faults[i]) begin
      macro = plant_sram_fault(sram_faults[i]);
      if (macro < 0) begin
        continue;
      end
      bist_rerun(bist_status);
      remove();
      expected = ~(12'(1) << macro);
      $display("SRAM fault %s: BIST_STATUS %08h", sram_faults[i], bist_status);
      if (bist_status[0] !== 1'b1 || bist_status[12:1] !== expected || int'(bist_status[28:13]) != bist_cycles) begin
        fail($sformatf("SRAM fault %s: BIST status %08h, expected done, pass bits %03h and %0d cycles",
                       sram_faults[i], bist_status, expected, bist_cycles));
      end
    end

    // With the fault gone the next run passes and leaves the macros at their background
    bist_rerun(bist_status);
    if (bist_status[0] !== 1'b1 || bist_status[12:1] !== 12'hFFF) begin
      fail($sformatf("BIST after the planted faults: status %08h", bist_status));
    end
  endtask

  task automatic run_mbist();
    logic [63:0] value;
    logic [3:0] captured_ir;
    logic [1:0] captured;
    logic [28:0] bist_status;
    int polls;
    int bist_cycles;

    // Identification and bypass
    tap_expect_idcode("after TAP reset");
    u_tap.shift_ir(TAP_BYPASS, captured_ir);
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("instruction register captured %04b", captured_ir));
    end
    u_tap.shift_dr(16, 64'h0000_B5A3, value);
    if (value[15:0] !== 16'h6B46) begin
      fail($sformatf("BYPASS returned %04h for B5A3, expected 6B46", value[15:0]));
    end
    tap_instruction(4'b0110);
    u_tap.shift_dr(8, 64'h0000_0081, value);
    if (value[7:0] !== 8'h02) begin
      fail($sformatf("unused instruction 0110 returned %02h for 81, expected 02 (bypass)", value[7:0]));
    end
    tap_instruction(TAP_IDCODE);
    tap_expect_idcode("after IDCODE instruction");

    // Some traffic, then idle links
    set_walker(5, 30, 1, 4);
    make_streams(4, 3);
    clear_traffic();
    traffic_weight[KIND_STREAM] = 1;
    traffic_on = 1'b1;
    cycles(400);
    wait_drained(4000, "before BIST");
    tap_bist_status(bist_status);
    if (bist_status[0] !== 1'b0) begin
      fail("BIST_STATUS reads done before any run");
    end

    // Select, then select and start
    tap_bist_control(2'b01, captured);
    u_tap.idle(1);
    cycles(10);
    if (req_ready || inv_ready) begin
      fail($sformatf("req_ready %b inv_ready %b while BIST is selected", req_ready, inv_ready));
    end
    tap_bist_control(2'b11, captured);
    if (captured !== 2'b01) begin
      fail($sformatf("BIST_CONTROL captured %02b, expected 01", captured));
    end
    tap_bist_status(bist_status);
    if (bist_status[0] !== 1'b0) begin
      fail("BIST done within one TAP access of the start");
    end
    polls = 0;
    while (bist_status[0] !== 1'b1 && polls < 12) begin
      tap_bist_status(bist_status);
      polls++;
      if (req_ready || inv_ready) begin
        fail("req_ready or inv_ready high during BIST");
      end
    end
    bist_cycles = int'(bist_status[28:13]);
    if (bist_status[0] !== 1'b1) begin
      fail("BIST done never rose");
    end else begin
      $display("FIGURE mbist_cycles %0d", bist_cycles);
      if (bist_status[12:1] !== 12'hFFF) begin
        fail($sformatf("BIST pass bits %03h, expected FFF", bist_status[12:1]));
      end
      if (bist_cycles > BIST_LIMIT_CYCLES || bist_cycles < MARCH_256_CYCLES ||
          bist_cycles > MARCH_256_CYCLES + BIST_OVERHEAD_CYCLES) begin
        fail($sformatf("BIST took %0d cycles, expected %0d and a few more", bist_cycles, MARCH_256_CYCLES));
      end
    end

    // Start held high does not rerun, and a new rising start does
    tap_bist_control(2'b11, captured);
    cycles(20);
    tap_bist_status(bist_status);
    if (bist_status[0] !== 1'b1 || int'(bist_status[28:13]) != bist_cycles) begin
      fail($sformatf("BIST status changed with start held: %08h", bist_status));
    end
    tap_bist_control(2'b01, captured);
    tap_bist_control(2'b11, captured);
    tap_bist_status(bist_status);
    if (bist_status[0] !== 1'b0) begin
      fail("done still high after a new start");
    end
    polls = 0;
    while (bist_status[0] !== 1'b1 && polls < 12) begin
      tap_bist_status(bist_status);
      polls++;
    end
    if (bist_status[0] !== 1'b1 || bist_status[12:1] !== 12'hFFF || int'(bist_status[28:13]) != bist_cycles) begin
      fail($sformatf("second BIST run: status %08h", bist_status));
    end
    bist_with_faults(bist_cycles);

    // Deselect, core reset, and normal traffic
    tap_bist_control(2'b00, captured);
    if (captured !== 2'b11) begin
      fail($sformatf("BIST_CONTROL captured %02b, expected 11", captured));
    end
    fork
      core_reset(700);
      begin
        cycles(20);
        tap_bist_status(bist_status);
        if (bist_status[0] !== 1'b0) begin
          fail("BIST_STATUS reads done during core reset");
        end
      end
    join
    cycles(3);
    tap_bist_status(bist_status);
    if (bist_status[0] !== 1'b0) begin
      fail("BIST_STATUS reads done after core reset");
    end
    model.walk_fault_per_256 = 8;
    access_mix_percent = 10;
    clear_traffic();
    make_streams(8, 4);
    traffic_weight[KIND_STREAM] = 60;
    traffic_weight[KIND_RECENT] = 30;
    traffic_weight[KIND_NEW] = 10;
    gap_percent = 20;
    traffic_on = 1'b1;
    cycles(1500);
    wait_drained(4000, "after BIST");
    expect_register(CSR_LOOKUPS, 32'(count_lookups), "LOOKUPS after BIST");
  endtask

  function automatic page_t page_in_set(input logic [7:0] set);
    page_t page;
    page = random_page();
    page[7:0] = set;
    return page;
  endfunction

  // Inject one page of every set and wait for all of them
  task automatic request_sets(input page_t pages[SETS], input string what);
    for (int set = 0; set < SETS; set++) begin
      inject(pages[set], 8'(random32()), 16'(random32()), 0);
    end
    wait_drained(4000, what);
  endtask

  // Every set is emptied, its ways 0 to 3 filled in order, one way hit and a fifth page filled. The tree-PLRU
  // victim must be gone and the other four must hit. The way hit rotates with the pass.
  task automatic replacement_all_sets(input int pass);
    page_t pages[WAYS + 1][SETS];
    logic [2:0] tree;
    int victim[SETS];
    int touched;

    invalidate(random_page(), PAGE_BITS);
    wait_acknowledged(2000);
    for (int w = 0; w <= WAYS; w++) begin
      for (int set = 0; set < SETS; set++) begin
        pages[w][set] = page_in_set(8'(set));
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      request_sets(pages[w], "replacement fills");
    end
    for (int set = 0; set < SETS; set++) begin
      touched = (set + pass) % WAYS;
      expect_hit[pages[touched][set]] = 1'b1;
      inject(pages[touched][set], 8'(random32()), 16'(random32()), 0);
    end
    wait_drained(4000, "replacement touches");
    expect_hit.delete();
    request_sets(pages[WAYS], "replacement fills of a fifth page");

    // Tree bits {right pair, left pair, root}, each pointing away from the way last used (1 is right or way 1, 3)
    for (int set = 0; set < SETS; set++) begin
      touched = (set + pass) % WAYS;
      tree = 3'b000;
      for (int w = 0; w < WAYS; w++) begin
        tree = w < 2 ? {tree[2], w == 0, 1'b1} : {w == 2, tree[1], 1'b0};
      end
      tree = touched < 2 ? {tree[2], touched == 0, 1'b1} : {touched == 2, tree[1], 1'b0};
      victim[set] = tree[0] ? (tree[2] ? 3 : 2) : (tree[1] ? 1 : 0);
      for (int w = 0; w <= WAYS; w++) begin
        if (w != victim[set]) begin
          expect_hit[pages[w][set]] = 1'b1;
          inject(pages[w][set], 8'(random32()), 16'(random32()), 0);
        end
      end
    end
    wait_drained(4000, "replacement hits");
    expect_hit.delete();
    for (int set = 0; set < SETS; set++) begin
      expect_miss[pages[victim[set]][set]] = 1'b1;
      inject(pages[victim[set]][set], 8'(random32()), 16'(random32()), 0);
    end
    wait_drained(4000, "replacement victims");
    expect_miss.delete();
  endtask

  // Every way of every set holds a page of one of two ranges, alternating like a checkerboard. Each range is
  // invalidated in turn. Its pages walk again and every page of the other range still hits.
  task automatic scan_all_ways();
    page_t pages[WAYS][SETS];
    page_t region[2];

    invalidate(random_page(), PAGE_BITS);
    wait_acknowledged(2000);
    for (int r = 0; r < 2; r++) begin
      region[r] = random_page() & ~PAGE_BITS'(20'hF_FFFF);
    end
    if (region[1] == region[0]) begin
      region[1] = region[0] ^ PAGE_BITS'(42'h200_0000_0000);
    end
    for (int w = 0; w < WAYS; w++) begin
      for (int set = 0; set < SETS; set++) begin
        pages[w][set] = region[(set + w) % 2] | (random_page() & PAGE_BITS'(20'hF_FC00)) | PAGE_BITS'(256 * w + set);
      end
      request_sets(pages[w], "checkerboard fills");
    end
    for (int r = 0; r < 2; r++) begin
      invalidate(region[r] | (random_page() & PAGE_BITS'(20'hF_FFFF)), 20);
      wait_acknowledged(3000);
      for (int set = 0; set < SETS; set++) begin
        for (int w = 0; w < WAYS; w++) begin
          if ((set + w) % 2 == r) begin
            expect_miss[pages[w][set]] = 1'b1;
          end else begin
            expect_hit[pages[w][set]] = 1'b1;
          end
          inject(pages[w][set], 8'(random32()), 16'(random32()), 0);
        end
      end
      wait_drained(6000, "checkerboard after an invalidation");
      expect_hit.delete();
      expect_miss.delete();
    end
  endtask

  // Directed cases of the miss queue, timed from the ports. A probe comes from three hits of one requester, and
  // each case sweeps its second event over the cycles around the one that the pipeline model found critical.

  localparam int TRAINING_SPACING = 8;

  typedef struct {
    page_t base;
    int stride;
    logic [7:0] requester;
    logic [15:0] context_id;
    page_t predicted;
  } probe_stream_t;

  int probe_walk_delay = 0;
  int demand_walk_delay = 0;

  // Keeps the injected requests in time order, so that a sweep may place a request before an earlier one
  function automatic void inject_in_order(page_t page, logic [7:0] requester, logic [15:0] context_id,
                                          longint at_cycle, logic [1:0] access = 2'b01);
    injected_t item;
    int position;
    item.page = page;
    item.requester = requester;
    item.context_id = context_id;
    item.access = access;
    item.at_cycle = at_cycle;
    position = injected.size();
    while (position > 0 && injected[position - 1].at_cycle > at_cycle) begin
      position--;
    end
    injected.insert(position, item);
  endfunction

  // Streams with their training pages cached, and the predicted page four strides past the third
  task automatic make_probe_streams(input int count, output probe_stream_t streams[$]);
    probe_stream_t stream;
    page_t pages[$];
    streams.delete();
    for (int i = 0; i < count; i++) begin
      stream.base = random_page();
      stream.stride = random_between(1, 9) * (chance(50) ? -1 : 1);
      stream.requester = 8'(random32());
      stream.context_id = 16'(random32());
      stream.predicted = stream.base + PAGE_BITS'(6 * stream.stride);
      streams.push_back(stream);
      for (int j = 0; j < 3; j++) begin
        pages.push_back(stream.base + PAGE_BITS'(j * stream.stride));
      end
    end
    warm(pages);
  endtask

  // Returns the cycle in which the third access is taken
  function automatic longint train(probe_stream_t stream, longint start);
    for (int j = 0; j < 3; j++) begin
      inject_in_order(stream.base + PAGE_BITS'(j * stream.stride), stream.requester, stream.context_id,
                      start + TRAINING_SPACING * j);
    end
    return start + 2 * TRAINING_SPACING;
  endfunction

  task automatic wait_walk(input page_t page, input int limit, output longint issued);
    issued = -1;
    for (int i = 0; i < limit && !walk_issue_cycle.exists(page); i++) begin
      cycles(1);
    end
    if (walk_issue_cycle.exists(page)) begin
      issued = walk_issue_cycle[page];
    end
  endtask

  // Delays seen at the walk port with the block idle, which the sweeps are placed around
  task automatic measure_walk_delays();
    probe_stream_t streams[$];
    longint third;
    longint start;
    longint issued;
    int seen[$];
    page_t page;

    make_probe_streams(3, streams);
    foreach (streams[i]) begin
      third = train(streams[i], cycle + 10);
      wait_walk(streams[i].predicted, 200, issued);
      if (issued < 0 || walk_issue_kind[streams[i].predicted] != WALK_KIND_PREFETCH) begin
        fail($sformatf("no prefetch walk for predicted page %011h", streams[i].predicted));
      end else begin
        seen.push_back(int'(issued - third));
      end
      wait_drained(2000, "probe calibration");
    end
    if (seen.size() != 3 || seen[0] != seen[1] || seen[0] != seen[2]) begin
      fail($sformatf("prefetch walk delays after the third access differ: %p", seen));
    end
    probe_walk_delay = seen.size() != 0 ? seen[0] : 6;

    seen.delete();
    for (int i = 0; i < 3; i++) begin
      page = random_page();
      start = cycle + 10;
      inject_in_order(page, 8'(i), 16'(i), start);
      wait_walk(page, 200, issued);
      if (issued >= 0) begin
        seen.push_back(int'(issued - start));
      end
      wait_drained(2000, "demand calibration");
    end
    if (seen.size() != 3 || seen[0] != seen[1] || seen[0] != seen[2]) begin
      fail($sformatf("demand walk delays differ: %p", seen));
    end
    demand_walk_delay = seen.size() != 0 ? seen[0] : 4;
    $display("walk request %0d cycles after the third access of a stream, %0d after a demand miss", probe_walk_delay,
             demand_walk_delay);
  endtask

  // A sweep that only ever saw one outcome did not reach the cycle between them
  function automatic void report_sweep(string what, string outcome, int count, int trials);
    $display("%s: %s in %0d of %0d trials", what, outcome, count, trials);
    if (count == 0 || count == trials) begin
      fail($sformatf("%s: %s in %0d of %0d trials, so the sweep missed the critical cycle", what, outcome, count,
                     trials));
    end
  endfunction

  function automatic logic [1:0] any_access();
    return 2'(random_below(4));
  endfunction

  function automatic int taken_after(page_t page, longint since);
    if (page_tags.exists(page)) begin
      foreach (page_tags[page][i]) begin
        if (pending[page_tags[page][i]].accept_cycle >= since) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic int prefetch_sent(page_t page);
    return walk_issue_kind.exists(page) && walk_issue_kind[page] == WALK_KIND_PREFETCH;
  endfunction

  task automatic read_counter(input logic [7:0] address, output int value);
    logic [31:0] word;
    read_register(address, word);
    value = int'(word);
  endtask

  // A walked response against the last response-buffer place, rsp_ready low
  task automatic walked_response_against_buffer();
    page_t hits[$];
    page_t page;
    longint start;
    longint issued;
    int admitted;
    int trials;

    set_walker(3, 6, 1, 1);
    for (int i = 0; i < 8; i++) begin
      hits.push_back(random_page());
    end
    warm(hits);

    // B for the page of a held walk takes the last place, and the walk returns around B
    admitted = 0;
    trials = 0;
    for (int held = 3; held <= 6; held++) begin
      for (int offset = -5; offset <= 3; offset++) begin
        scene = $sformatf("walked response against the buffer, %0d hits, walk %0d cycles from B", held, offset);
        page = random_page();
        hold_page[page] = 1'b1;
        inject_in_order(page, 8'hB0, 16'h00B0, 0, any_access());
        wait_walk(page, 100, issued);
        ready_mode = READY_LOW;
        start = cycle + 8;
        for (int i = 0; i < held; i++) begin
          inject_in_order(hits[i], 8'(i), 16'(random32()), start + i, any_access());
        end
        inject_in_order(page, 8'hB1, 16'h00B1, start + held, any_access());
        void'(schedule_walk(page, start + held + offset));
        cycles(held + 50);
        admitted += taken_after(page, start);
        trials++;
        wait_drained(2000, "directed case");
      end
    end
    scene = "";
    report_sweep("walked response against the buffer", "B was taken with rsp_ready low", admitted, trials);

    // Waiters answered in back-to-back idle cycles into a nearly full buffer
    for (int held = 3; held <= 6; held++) begin
      for (int offset = 0; offset < 3; offset++) begin
        scene = $sformatf("walked bubbles against the buffer, %0d hits, walk %0d cycles after them", held,
                          4 * offset);
        page = random_page();
        hold_page[page] = 1'b1;
        for (int i = 0; i < 3; i++) begin
          inject_in_order(page, 8'(8'hB8 + i), 16'(random32()), 0, any_access());
        end
        wait_walk(page, 100, issued);
        ready_mode = READY_LOW;
        start = cycle + 8;
        for (int i = 0; i < held; i++) begin
          inject_in_order(hits[i], 8'(i), 16'(random32()), start + i, any_access());
        end
        void'(schedule_walk(page, start + held + 4 * offset));
        cycles(held + 4 * offset + 50);
        wait_drained(2000, "directed case");
      end
    end
    scene = "";
  endtask

  // An invalidation taken as a demand merges into a prefetch entry just allocated. With every credit spent the
  // entry stays unsent, so the epoch change would free it unless the merge keeps it.
  task automatic merge_against_epoch_change();
    probe_stream_t streams[$];
    page_t page;
    longint third;
    longint demand;
    int trials;
    int merges;

    set_walker(3, 6, 1, 1);
    clear_counters(CSR_MERGES, CSR_MERGES);
    make_probe_streams(50, streams);
    trials = 0;
    for (int spent = 0; spent < 2; spent++) begin
      for (int early = 7; early >= 3; early--) begin
        for (int offset = -2; offset <= 2; offset++) begin
          scene = {$sformatf("invalidation against a merge into a new prefetch entry, %0d credits, ",
                             spent ? 0 : WALK_CREDITS),
                   $sformatf("demand %0d cycles before the walk, invalidation %0d cycles from its merge", early,
                             offset)};
          if (spent) begin
            credit_hold = 1'b1;
            for (int i = 0; i < WALK_CREDITS; i++) begin
              page = random_page();
              hold_page[page] = 1'b1;
              inject_in_order(page, 8'(i), 16'(random32()), 0);
            end
            cycles(30);
          end
          third = train(streams[trials], cycle + 10);
          demand = third + probe_walk_delay - early;
          expect_miss[streams[trials].predicted] = 1'b1;
          inject_in_order(streams[trials].predicted, 8'hD0, 16'(random32()), demand, any_access());
          invalidate(offset % 2 == 0 ? streams[trials].predicted : random_page(), 0, demand + 4 + offset);
          cycles(int'(demand - cycle) + 40);
          credit_hold = 1'b0;
          hold_page.delete();
          wait_drained(3000, "directed case");
          expect_miss.delete();
          trials++;
        end
      end
    end
    scene = "";
    read_counter(CSR_MERGES, merges);
    report_sweep("merge against an epoch change", "the demand merged", merges, trials);
  endtask

  // A prefetch entry freed by the epoch change or the threshold in the cycle its walk would be sent. Its prefetch
  // walk is held while new demands take entries, so a walk sent from a freed entry shows as an index sent twice.
  task automatic walk_against_free();
    probe_stream_t streams[$];
    page_t page;
    longint third;
    longint moment;
    int trials;
    int sent;

    set_walker(3, 6, 1, 1);
    make_probe_streams(34, streams);
    trials = 0;
    sent = 0;

    // Epoch change, with a demand allocating next to the probe
    for (int offset = -6; offset <= 1; offset++) begin
      for (int beside = -1; beside <= 1; beside++) begin
        scene = $sformatf("epoch change against a prefetch walk, invalidation %0d cycles from the walk, demand %0d",
                          offset, beside);
        hold_prefetch = 1'b1;
        third = train(streams[trials], cycle + 10);
        moment = third + probe_walk_delay;
        inject_in_order(random_page(), 8'hE0, 16'(random32()), moment - 6 + beside, any_access());
        invalidate(random_page(), 0, moment + offset);
        for (int i = 0; i < 6; i++) begin
          inject_in_order(random_page(), 8'(8'hE1 + i), 16'(random32()), moment + 8 + i, any_access());
        end
        cycles(int'(moment - cycle) + 80);
        sent += prefetch_sent(streams[trials].predicted);
        hold_prefetch = 1'b0;
        wait_drained(3000, "directed case");
        trials++;
      end
    end
    scene = "";
    report_sweep("epoch change against a prefetch walk", "the prefetch walk was sent", sent, trials);
    sent = 0;

    // Threshold 4 with two demand walks held, reached by a demand next to the probe. The probe is taken to allocate
    // two cycles before its walk would go out.
    write_register(CSR_CONTROL, (CONTROL_RESET & ~32'h7F0) | (32'd4 << 4));
    for (int beside = -5; beside <= 4; beside++) begin
      scene = $sformatf("threshold against a prefetch walk, demand %0d cycles from the probe's allocation", beside);
      hold_prefetch = 1'b1;
      for (int i = 0; i < 2; i++) begin
        page = random_page();
        hold_page[page] = 1'b1;
        inject_in_order(page, 8'(8'hF0 + i), 16'(random32()), 0);
      end
      cycles(30);
      third = train(streams[trials], cycle + 10);
      moment = third + probe_walk_delay;
      inject_in_order(random_page(), 8'hF2, 16'(random32()), moment - 6 + beside, any_access());
      for (int i = 0; i < 4; i++) begin
        inject_in_order(random_page(), 8'(8'hF3 + i), 16'(random32()), moment + 8 + i, any_access());
      end
      cycles(int'(moment - cycle) + 80);
      sent += prefetch_sent(streams[trials].predicted);
      hold_prefetch = 1'b0;
      hold_page.delete();
      wait_drained(3000, "directed case");
      trials++;
    end
    write_register(CSR_CONTROL, CONTROL_RESET);
    scene = "";
    report_sweep("threshold against a prefetch walk", "the prefetch walk was sent", sent, 10);
  endtask

  // New misses every cycle while a scan runs, so that entries are reused while answers wait behind the scan steps
  // and the fills
  task automatic busy_misses(input longint from_cycle, input int length, input longint scan_cycle);
    invalidate(random_page(), 0, scan_cycle);
    cycles(int'(from_cycle - cycle));
    clear_traffic();
    traffic_weight[KIND_NEW] = 1;
    traffic_on = 1'b1;
    cycles(length);
    traffic_on = 1'b0;
  endtask

  // A single miss into an empty miss queue and pool leaves both free picks at 0 or 1, so the next allocations take the
  // lowest entries and places
  task automatic reset_free_picks();
    inject(random_page(), 8'hE7, 16'(random32()), 0);
    wait_drained(2000, "directed case");
  endtask

  // An invalidation taken three cycles after the merging request, so that the scan starts as the merge is made, with
  // new misses offered every cycle alongside. Each taken request makes its bubble for a scan step, and the merged
  // waiter gets no answer slot until the misses stop. By then the misses have taken the lowest free entries and their
  // walks have rewritten those entries' results, so a waiter left on a freed entry gets another page's translation.
  task automatic scan_behind_merge(input page_t page, input logic [7:0] requester, input int limit);
    longint taken;

    taken = -1;
    for (int i = 0; i < limit && taken < 0; i++) begin
      cycles(1);
      if (page_tags.exists(page)) begin
        foreach (page_tags[page][j]) begin
          if (pending[page_tags[page][j]].requester == requester) begin
            taken = pending[page_tags[page][j]].accept_cycle;
          end
        end
      end
    end
    if (taken < 0) begin
      fail($sformatf("request %02h for page %011h not taken within %0d cycles", requester, page, limit));
      return;
    end

    invalidate(random_page(), 0, taken + 3);
    clear_traffic();
    traffic_weight[KIND_NEW] = 1;
    traffic_on = 1'b1;
    cycles(40);
    traffic_on = 1'b0;
  endtask

  // A faulting prefetch whose entry gains a demand merge as it would be freed. The demand must get the fault.
  task automatic fault_against_merge();
    probe_stream_t streams[$];
    longint third;
    longint returned;
    int trials;
    int merges;
    int delays[6] = '{1, 2, 4, 2, 1, 2};
    string busy_name;
    page_t page;

    set_walker(3, 6, 1, 1);
    clear_counters(CSR_MERGES, CSR_MERGES);
    make_probe_streams(48, streams);
    trials = 0;
    foreach (delays[k]) begin
      busy_name = "idle";
      if (k == 3) begin
        busy_name = "new misses during a scan";
      end else if (k > 3) begin
        busy_name = "a scan from the merge and new misses";
      end
      for (int offset = -4; offset <= 3; offset++) begin
        scene = {$sformatf("faulting prefetch against a merge, %s, walk answered after %0d cycles, ", busy_name,
                           delays[k]),
                 $sformatf("demand %0d cycles from the free", offset)};
        if (k > 3) begin
          reset_free_picks();
        end
        page = streams[trials].predicted;
        model.set_status(page, model.version(page), 2'(random_between(1, 3)));
        expect_fault[streams[trials].predicted] = 1'b1;
        respond_after[streams[trials].predicted] = delays[k];
        third = train(streams[trials], cycle + 10);
        returned = third + probe_walk_delay + delays[k];
        inject_in_order(streams[trials].predicted, 8'hA0, 16'(random32()), returned - 3 + offset, any_access());
        if (k == 3) begin
          busy_misses(returned - 6, 60, returned + 6);
        end else if (k > 3) begin
          scan_behind_merge(page, 8'hA0, int'(returned - cycle) + 20);
        end
        cycles(int'(returned - cycle) + 40);
        wait_drained(2000, "directed case");
        expect_fault.delete();
        respond_after.delete();
        trials++;
      end
    end
    scene = "";
    read_counter(CSR_MERGES, merges);
    report_sweep("faulting prefetch against a merge", "the demand merged", merges, trials);
  endtask

  // B merges around the cycle in which the entry of A, answered, would be freed. One to three waiters shift the
  // answer bubbles against B, and new misses during a scan delay the answers while entries are reused.
  task automatic merge_against_finished_entry();
    page_t page;
    longint start;
    longint returned;
    int trials;
    int merges;
    int waiters;
    bit busy;
    string entry_name;
    string load_name;

    set_walker(3, 6, 1, 1);
    trials = 0;
    for (int round = 0; round < 4; round++) begin
      waiters = round < 3 ? round + 1 : 1;
      busy = round == 3;
      load_name = "";
      if (busy) begin
        load_name = " and new misses during a scan";
      end
      for (int faulting = 0; faulting < 2; faulting++) begin
        entry_name = "filled";
        if (faulting) begin
          entry_name = "faulting";
        end
        clear_counters(CSR_MERGES, CSR_MERGES);
        for (int offset = -2; offset <= 12; offset++) begin
          scene = $sformatf("merge against a finished %s entry, %0d waiters%s, B %0d cycles after the walk response",
                            entry_name, waiters, load_name, offset);
          page = random_page();
          if (faulting) begin
            model.set_status(page, model.version(page), 2'(random_between(1, 3)));
            expect_fault[page] = 1'b1;
          end else begin
            single_walk[page] = 1'b1;
          end
          respond_after[page] = 2;
          start = cycle + 10;
          returned = start + demand_walk_delay + 2;
          for (int i = 0; i < waiters; i++) begin
            inject_in_order(page, 8'(8'hA4 + i), 16'(random32()), start + i, any_access());
          end
          inject_in_order(page, 8'hA9, 16'(random32()), returned + offset, any_access());
          if (busy) begin
            busy_misses(returned - 2, 60, returned + 18);
          end
          cycles(int'(returned - cycle) + 40);
          wait_drained(2000, "directed case");
          expect_fault.delete();
          single_walk.delete();
          forbid_walk.delete();
          respond_after.delete();
          trials++;
        end
        scene = "";
        read_counter(CSR_MERGES, merges);
        merges -= 15 * (waiters - 1);
        if (busy) begin
          $display("merge against a finished %s entry: B merged in %0d of 15 trials with new misses", entry_name,
                   merges);
        end else begin
          report_sweep($sformatf("merge against a finished %s entry with %0d waiters", entry_name, waiters),
                       "B merged", merges, 15);
        end
      end
    end
  endtask

  // A demand merges into a returned prefetch entry before its fill, with the pipeline idle or busy with hits
  task automatic merge_before_fill();
    probe_stream_t streams[$];
    page_t busy_pages[$];
    longint third;
    longint returned;
    int trials;
    int merges;
    string busy_name;

    set_walker(3, 6, 1, 1);
    for (int i = 0; i < 16; i++) begin
      busy_pages.push_back(random_page());
    end
    warm(busy_pages);
    clear_counters(CSR_MERGES, CSR_MERGES);
    make_probe_streams(26, streams);
    trials = 0;
    for (int busy = 0; busy < 2; busy++) begin
      busy_name = "idle";
      if (busy) begin
        busy_name = "hits every cycle";
      end
      for (int offset = -6; offset <= 6; offset++) begin
        scene = {$sformatf("merge before the fill of a returned prefetch, %s, ", busy_name),
                 $sformatf("demand %0d cycles after the walk response", offset)};
        single_walk[streams[trials].predicted] = 1'b1;
        respond_after[streams[trials].predicted] = 2;
        third = train(streams[trials], cycle + 10);
        returned = third + probe_walk_delay + 2;
        inject_in_order(streams[trials].predicted, 8'hC8, 16'(random32()), returned + offset, any_access());
        if (busy) begin
          cycles(int'(returned - cycle) - 12);
          page_list = busy_pages;
          clear_traffic();
          traffic_weight[KIND_LIST] = 1;
          traffic_on = 1'b1;
          cycles(30);
          traffic_on = 1'b0;
        end
        cycles(int'(returned - cycle) + 40);
        wait_drained(2000, "directed case");
        single_walk.delete();
        forbid_walk.delete();
        respond_after.delete();
        trials++;
      end
    end
    scene = "";
    read_counter(CSR_MERGES, merges);
    report_sweep("merge before a fill", "the demand merged", merges, trials);
  endtask

  // With nothing else to do, the waiters of one faulting walk leave in consecutive cycles. Four waiters of the held
  // page take pool places 0 to 3, and one more miss takes place 4 and is answered first, so the round robin restarts
  // at place 0 and at one pick exactly places 2 and 3 are left.
  task automatic answers_back_to_back();
    page_t held;
    page_t single;

    set_walker(3, 6, 1, 1);
    for (int round = 0; round < 2; round++) begin
      scene = "waiters of one faulting walk answered back to back";
      reset_free_picks();

      held = random_page();
      model.set_status(held, model.version(held), 2'(random_between(1, 3)));
      hold_page[held] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        inject(held, 8'(8'hB1 + i), 16'(random32()), cycle + 4 + i);
      end
      single = random_page();
      inject(single, 8'hB5, 16'(random32()), cycle + 8);
      cycles(60);

      timing_answers = 1'b1;
      timed_page = held;
      answer_cycles.delete();
      hold_page.delete();
      wait_drained(2000, "directed case");
      timing_answers = 1'b0;
      if (answer_cycles.size() != 4) begin
        fail($sformatf("%0d answers for the four waiters of page %011h", answer_cycles.size(), held));
      end else if (answer_cycles[3] - answer_cycles[0] != 3) begin
        fail($sformatf("four waiters of page %011h answered at cycles %0d, %0d, %0d and %0d, not back to back", held,
                       answer_cycles[0], answer_cycles[1], answer_cycles[2], answer_cycles[3]));
      end
    end
    scene = "";
  endtask

  task automatic run_directed();
    page_t pages[$];
    page_t page;
    page_t base;
    longint start;

    // Replacement and scan clears in every set and way
    set_walker(3, 6, 1, 1);
    for (int pass = 0; pass < WAYS; pass++) begin
      replacement_all_sets(pass);
    end
    scan_all_ways();

    // Entry freed without a fill, reallocated and merged in consecutive cycles
    for (int round = 0; round < 2; round++) begin
      hold_prefetch = 1'b1;
      prefetch_walk_pages.delete();
      for (int s = 0; s < 6; s++) begin
        stream_page[s] = random_page();
        stream_context[s] = 16'(random32());
      end
      start = cycle;
      for (int j = 0; j < 4; j++) begin
        for (int s = 0; s < 6; s++) begin
          inject(stream_page[s] + PAGE_BITS'(j), 8'(16 + s), stream_context[s], start + 16 * j + 3 * s);
        end
      end
      cycles(200);
      if (prefetch_walk_pages.size() == 0) begin
        fail("no prefetch walk to drop");
      end
      invalidate(random_page(), 42);
      cycles(20);
      for (int i = 0; i < prefetch_walk_pages.size(); i++) begin
        page = prefetch_walk_pages[i];
        start = cycle + 4;
        void'(release_walk(page, WALK_KIND_PREFETCH));
        inject(page, 8'hC0, 16'h00C0, start + (i % 7) - 2);
        inject(random_page(), 8'hC1, 16'h00C1, start + (i % 7) - 1);
        inject(random_page(), 8'hC2, 16'h00C2, start + (i % 7));
        inject(page, 8'hC3, 16'h00C3, start + (i % 7) + 1);
        inject(page, 8'hC4, 16'h00C4, start + (i % 7) + 2);
        cycles(20);
      end
      wait_drained(4000, "free, reuse and merge");
    end

    // Two fills in a row to one set, then every way hits
    set_walker(20, 20, 1, 1);
    for (int round = 0; round < 3; round++) begin
      pages.delete();
      base = random_page();
      for (int w = 0; w < WAYS; w++) begin
        page = base;
        page[41:8] = random32() ^ (34'(w) << 30);
        pages.push_back(page);
        inject(page, 8'(random32()), 16'(random32()), 0);
      end
      wait_drained(2000, "fills to one set");
      foreach (pages[w]) begin
        expect_hit[pages[w]] = 1'b1;
        inject(pages[w], 8'(random32()), 16'(random32()), 0);
      end
      wait_drained(2000, "hits after fills to one set");
      expect_hit.delete();
    end

    // Threshold lowered while prefetch entries wait for credits
    set_walker(10, 40, 1, 4);
    write_register(CSR_CONTROL, CONTROL_RESET | 32'h7F0);
    credit_hold = 1'b1;
    make_streams(12, 2);
    clear_traffic();
    traffic_weight[KIND_STREAM] = 1;
    gap_percent = 70;
    traffic_on = 1'b1;
    cycles(600);
    write_register(CSR_CONTROL, CONTROL_RESET & ~32'h7F0 | 32'h020);
    credit_hold = 1'b0;
    gap_percent = 10;
    traffic_weight[KIND_NEW] = 1;
    cycles(1500);
    wait_drained(6000, "threshold lowered");
    write_register(CSR_CONTROL, CONTROL_RESET);

    // Prefetch probes against a nearly full miss queue with demand in flight
    set_walker(2, 10, 1, 2);
    for (int round = 0; round < 4; round++) begin
      walker_hold = 1'b1;
      for (int i = 0; i < 40 + 2 * round; i++) begin
        inject(random_page(), 8'(i), 16'(i), 0);
      end
      cycles(80);
      make_streams(6, 2);
      clear_traffic();
      traffic_weight[KIND_STREAM] = 1;
      gap_percent = 30 + 10 * round;
      traffic_on = 1'b1;
      cycles(300);
      traffic_weight[KIND_NEW] = 1;
      gap_percent = 0;
      cycles(200);
      walker_hold = 1'b0;
      cycles(300);
      wait_drained(4000, "probes against a full miss queue");
    end

    // Fill against lookups in flight, with requests every cycle or every few cycles
    set_walker(30, 30, 1, 1);
    for (int spacing = 1; spacing <= 3; spacing++) begin
      page = random_page();
      hold_page[page] = 1'b1;
      inject(page, 8'h01, 16'h0001, 0);
      cycles(50);
      forbid_walk[page] = 1'b1;
      start = cycle + 2;
      for (int i = 0; i < 40; i++) begin
        inject(page, 8'(i), 16'(i), start + spacing * i);
      end
      cycles(10);
      hold_page.delete();
      cycles(200);
      wait_drained(2000, "fill against lookups");
      forbid_walk.delete();
    end

    // Random rsp_ready over mixed traffic
    set_walker(5, 60, 1, 6);
    model.walk_fault_per_256 = 12;
    model.permission_loss_per_256 = 24;
    access_mix_percent = 25;
    make_streams(8, 3);
    clear_traffic();
    stream_jump_percent = 2;
    traffic_weight[KIND_STREAM] = 40;
    traffic_weight[KIND_RECENT] = 40;
    traffic_weight[KIND_BURST] = 10;
    traffic_weight[KIND_NEIGHBOR] = 10;
    burst_min = 2;
    burst_max = 8;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    traffic_on = 1'b1;
    cycles(3000);
    wait_drained(6000, "random rsp_ready");

    // Cases from the pipeline model
    model.walk_fault_per_256 = 0;
    model.permission_loss_per_256 = 0;
    set_walker(3, 6, 1, 1);
    measure_walk_delays();
    walked_response_against_buffer();
    merge_against_epoch_change();
    walk_against_free();
    fault_against_merge();
    merge_against_finished_entry();
    merge_before_fill();
    answers_back_to_back();
  endtask

  // Main sequence

  task automatic finish_run();
    errors += u_ring.errors;
    if (pending_count != 0) begin
      fail($sformatf("%0d requests never answered", pending_count));
    end
    $display("run %s ended after %0d core cycles", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int watchdog_cycles;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    tracing = $value$plusargs("trace_page=%h", trace_page);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.205;
    end
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    random_state = mix(64'(seed) ^ 64'h7470_665F_7462);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = mix(random_state ^ 64'(test_name[i]));
    end

    model = new();
    model.table_seed = mix(random_state);
    for (int tag = 0; tag < TAGS; tag++) begin
      pending[tag].valid = 1'b0;
      pending[tag].old_epoch = 1'b0;
      free_tags.push_back(tag);
    end
    free_tags.shuffle();
    for (int i = 0; i < 64; i++) begin
      walks[i].valid = 1'b0;
    end

    fork
      core_clock();
      ring_clock();
      tck_clock();
    join_none

    // About twice each run's length
    case (test_name)
      "strided_hits", "same_page_hits", "random_hits": watchdog_cycles = 15000;
      "ring_tap_reset": watchdog_cycles = 20000;
      "miss_bursts", "core_reset", "reset_lengths", "workload": watchdog_cycles = 40000;
      "mbist": watchdog_cycles = 120000;
      "directed": watchdog_cycles = 210000;
      default: watchdog_cycles = 90000;
    endcase
    fork
      begin
        cycles(watchdog_cycles);
        fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    power_up();
    u_ring.checking = 1'b1;
    case (test_name)
      "workload": run_workload();
      "strided_hits": run_hit_stream(KIND_STREAM);
      "same_page_hits": run_hit_stream(KIND_SAME);
      "random_hits": run_hit_stream(KIND_LIST);
      "miss_bursts": run_miss_bursts();
      "invalidation": run_invalidation();
      "core_reset": run_core_reset();
      "ring_tap_reset": run_ring_tap_reset();
      "reset_lengths": run_reset_lengths();
      "ring": run_ring();
      "mbist": run_mbist();
      "directed": run_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
