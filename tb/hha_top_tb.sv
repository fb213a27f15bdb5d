// Self-checking testbench of hha_top: case replay, registers, resets and throughput
module hha_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_LIMIT = 1 << 18;
  localparam int RECORD_LIMIT = 4096;
  localparam int WAIT_LIMIT = 12;
  localparam int RELOAD_WAIT_LIMIT = 14;
  localparam int ERROR_LIMIT = 20;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.1415;
  localparam real RESET_LENGTH = 8 * PCLK_PERIOD;

  // Register offsets
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] CHANNEL_ENABLE = 12'h004;
  localparam logic [11:0] ADMIT_THRESHOLD = 12'h008;
  localparam logic [11:0] OUTPUT_THRESHOLD = 12'h00C;
  localparam logic [11:0] QUERY_TAG = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] CORE_STATE = 12'h01C;
  localparam logic [11:0] STATUS = 12'h020;
  localparam logic [11:0] ERRORS = 12'h024;
  localparam logic [11:0] TUPLE_COUNT = 12'h040;
  localparam logic [11:0] RECORD_COUNT = 12'h060;

  localparam logic [31:0] COMMAND_OPEN = 32'h1;
  localparam logic [31:0] COMMAND_END = 32'h2;
  localparam logic [31:0] COMMAND_CLEAR = 32'h4;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_OPEN = 3'd1;
  localparam logic [2:0] PHASE_CLEAR = 3'd4;

  localparam logic [167:0] BEAT_END = {168{1'b1}};
  localparam logic [195:0] RECORD_END = {196{1'b1}};
  localparam logic [31:0] NO_FORCE_END = 32'hFFFF_FFFF;

  // Pins
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;

  logic [7:0]        tuple_tvalid;
  logic [7:0][127:0] tuple_tdata;
  logic [7:0]        tuple_tlast;
  logic [7:0]        tuple_tready;

  logic         result_tvalid;
  logic         result_tready;
  logic [191:0] result_tdata;
  logic         result_tlast;

  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic         scan_en;
  logic         test_mode;
  logic [215:0] scan_in;
  logic [215:0] scan_out;

  hha_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tuple0_tvalid  (tuple_tvalid[0]),
    .tuple0_tready  (tuple_tready[0]),
    .tuple0_tdata   (tuple_tdata[0]),
    .tuple0_tlast   (tuple_tlast[0]),
    .tuple1_tvalid  (tuple_tvalid[1]),
    .tuple1_tready  (tuple_tready[1]),
    .tuple1_tdata   (tuple_tdata[1]),
    .tuple1_tlast   (tuple_tlast[1]),
    .tuple2_tvalid  (tuple_tvalid[2]),
    .tuple2_tready  (tuple_tready[2]),
    .tuple2_tdata   (tuple_tdata[2]),
    .tuple2_tlast   (tuple_tlast[2]),
    .tuple3_tvalid  (tuple_tvalid[3]),
    .tuple3_tready  (tuple_tready[3]),
    .tuple3_tdata   (tuple_tdata[3]),
    .tuple3_tlast   (tuple_tlast[3]),
    .tuple4_tvalid  (tuple_tvalid[4]),
    .tuple4_tready  (tuple_tready[4]),
    .tuple4_tdata   (tuple_tdata[4]),
    .tuple4_tlast   (tuple_tlast[4]),
    .tuple5_tvalid  (tuple_tvalid[5]),
    .tuple5_tready  (tuple_tready[5]),
    .tuple5_tdata   (tuple_tdata[5]),
    .tuple5_tlast   (tuple_tlast[5]),
    .tuple6_tvalid  (tuple_tvalid[6]),
    .tuple6_tready  (tuple_tready[6]),
    .tuple6_tdata   (tuple_tdata[6]),
    .tuple6_tlast   (tuple_tlast[6]),
    .tuple7_tvalid  (tuple_tvalid[7]),
    .tuple7_tready  (tuple_tready[7]),
    .tuple7_tdata   (tuple_tdata[7]),
    .tuple7_tlast   (tuple_tlast[7]),
    .result_tvalid  (result_tvalid),
    .result_tready  (result_tready),
    .result_tdata   (result_tdata),
    .result_tlast   (result_tlast),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name;
  string case_list;
  real   core_period;
  real   core_high;
  real   core_low;
  int    stall_percent = 0;
  int    seed;
  int    error_count = 0;
  bit    checks_on = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  // Clocks
  // Both generators copy the outputs of their domain just before the rising
  // edge, so every check sees the values that the edge samples.
  logic [7:0]   tready_sampled;
  logic         result_valid_sampled;
  logic [191:0] result_data_sampled;
  logic         result_last_sampled;
  logic         core_reset_sampled;
  logic         pready_sampled;
  logic         pslverr_sampled;
  logic [31:0]  prdata_sampled;
  logic         irq_sampled;
  real          last_pclk_edge = 0.0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.833333;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low);
      tready_sampled = tuple_tready;
      result_valid_sampled = result_tvalid;
      result_data_sampled = result_tdata;
      result_last_sampled = result_tlast;
      core_reset_sampled = !rst_n;
      clk = 1'b1;
      #(core_high);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      pready_sampled = pready;
      pslverr_sampled = pslverr;
      prdata_sampled = prdata;
      irq_sampled = irq;
      last_pclk_edge = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // First pclk edge that samples irq high, while watched
  bit  irq_watch = 1'b0;
  real irq_rise = -1.0;

  always @(posedge pclk) begin
    if (irq_watch && irq_sampled && irq_rise < 0.0) irq_rise = last_pclk_edge;
  end

  // Case files
  logic [31:0]  config_words [5];
  logic [167:0] beat_words [BEAT_LIMIT];
  logic [195:0] record_words [RECORD_LIMIT];
  logic [31:0]  expect_words [8];
  int           beat_total;
  int           record_total;

  logic [7:0]  case_enable;
  logic [31:0] case_admit;
  logic [31:0] case_output;
  logic [30:0] case_tag;
  logic [31:0] case_force_end;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (config_words[i]) config_words[i] = '1;
    foreach (expect_words[i]) expect_words[i] = '1;
    for (int i = 0; i < BEAT_LIMIT; i++) beat_words[i] = BEAT_END;
    for (int i = 0; i < RECORD_LIMIT; i++) record_words[i] = RECORD_END;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "beats.hex"}, beat_words);
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "expect.hex"}, expect_words);

    beat_total = 0;
    while (beat_total < BEAT_LIMIT && beat_words[beat_total] != BEAT_END) beat_total++;
    record_total = 0;
    while (record_total < RECORD_LIMIT && record_words[record_total] != RECORD_END) record_total++;
    if (beat_total == BEAT_LIMIT) fail({"no end line in beats of ", name});
    if (record_total == RECORD_LIMIT) fail({"no end line in records of ", name});

    case_enable = config_words[0][7:0];
    case_admit = config_words[1];
    case_output = config_words[2];
    case_tag = config_words[3][30:0];
    case_force_end = config_words[4];
    $display("case %s: %0d beats, %0d records, enable %02h, tag %08h, force end %0d",
             name, beat_total, record_total, case_enable, case_tag, $signed(case_force_end));
  endtask

  function automatic logic [31:0] beat_cycle(input int index);
    return beat_words[index][167:136];
  endfunction

  function automatic int beat_channel(input int index);
    return int'(beat_words[index][135:132]);
  endfunction

  // Tuple channels and the bench's own view of the query
  bit          query_armed = 1'b0;
  bit          query_started = 1'b0;
  bit          open_running = 1'b0;
  bit          beats_frozen = 1'b0;
  bit          end_requested = 1'b0;
  int          query_cycle;
  logic [7:0]  query_enable;
  logic [30:0] query_tag;
  logic [7:0]  last_seen;
  logic [7:0]  tag_error_seen;
  int unsigned beats_seen [8];
  int          beat_queue [8][$];
  longint      core_cycle = 0;
  longint      first_transfer;
  longint      last_transfer;
  longint      transfer_total;

  // A beat that a scan engine keeps offering from one query to the next
  logic [7:0]        beat_held = '0;
  logic [7:0][128:0] held_beat;

  int unsigned     true_count [longint unsigned];
  longint unsigned true_sum [longint unsigned];
  bit              reported [longint unsigned];

  bit          compare_records;
  int          record_index;
  int          record_mismatches;
  logic [191:0] last_record;
  int          last_flags;
  bit          result_ready_drive = 1'b1;
  bit          result_stalled = 1'b0;
  logic [191:0] result_stalled_data;
  logic        result_stalled_last;

  task automatic arm_query(input logic [7:0] enable, input logic [30:0] tag, input bit compare);
    true_count.delete();
    true_sum.delete();
    reported.delete();
    foreach (beat_queue[n]) beat_queue[n].delete();
    for (int i = 0; i < beat_total; i++) beat_queue[beat_channel(i) & 7].push_back(i);
    foreach (beats_seen[n]) beats_seen[n] = 0;
    query_enable = enable;
    query_tag = tag;
    last_seen = '0;
    query_started = 1'b0;
    open_running = 1'b0;
    end_requested = 1'b0;
    beats_frozen = 1'b0;
    query_cycle = 0;
    first_transfer = -1;
    last_transfer = -1;
    transfer_total = 0;
    compare_records = compare;
    record_index = 0;
    record_mismatches = 0;
    last_flags = 0;
    query_armed = 1'b1;
  endtask

  // Leftover beats, and those held through a core reset, are dropped
  task automatic disarm_query();
    query_armed = 1'b0;
    query_started = 1'b0;
    open_running = 1'b0;
    beats_frozen = 1'b0;
    foreach (beat_queue[n]) beat_queue[n].delete();
  endtask

  // Drive each cycle's beats at the falling edge, once tready of the cycle is known
  always @(negedge clk) begin
    if (query_armed && !beats_frozen) begin
      if (!query_started && rst_n && (tuple_tready & query_enable) != 8'd0) begin
        if ((tuple_tready & query_enable) != query_enable)
          fail($sformatf("enabled channels %02h did not open together (tready %02h)", query_enable, tuple_tready));
        query_started = 1'b1;
        open_running = 1'b1;
        query_cycle = 0;
      end
      for (int n = 0; n < 8; n++) begin
        if (query_started && beat_queue[n].size() != 0 && beat_cycle(beat_queue[n][0]) <= 32'(query_cycle)) begin
          tuple_tvalid[n] = 1'b1;
          tuple_tdata[n] = beat_words[beat_queue[n][0]][127:0];
          tuple_tlast[n] = beat_words[beat_queue[n][0]][128];
        end else begin
          tuple_tvalid[n] = 1'b0;
          tuple_tlast[n] = 1'b0;
        end
      end
    end else if (!beats_frozen) begin
      tuple_tvalid = '0;
      tuple_tlast = '0;
    end
    for (int n = 0; n < 8; n++) begin
      if (beat_held[n]) begin
        tuple_tvalid[n] = 1'b1;
        tuple_tdata[n] = held_beat[n][127:0];
        tuple_tlast[n] = held_beat[n][128];
      end
    end

    if (stall_percent == 0) result_ready_drive = 1'b1;
    else result_ready_drive = ($urandom % 100) >= stall_percent;
    result_tready = result_ready_drive;
  end

  task automatic accept_beat(input int n);
    int              index;
    logic [127:0]    data;
    longint unsigned key;
    index = beat_queue[n].pop_front();
    data = beat_words[index][127:0];
    key = data[63:0];
    beats_seen[n]++;
    transfer_total++;
    if (first_transfer < 0) first_transfer = core_cycle;
    last_transfer = core_cycle;
    if (beat_cycle(index) != 32'(query_cycle))
      fail($sformatf("channel %0d beat of cycle %0d transferred in cycle %0d", n, beat_cycle(index), query_cycle));
    if (data[126:96] == query_tag) begin
      if (!data[127]) begin
        if (true_count.exists(key)) begin
          true_count[key]++;
          true_sum[key] += 64'(data[95:64]);
        end else begin
          true_count[key] = 1;
          true_sum[key] = 64'(data[95:64]);
        end
      end
      if (beat_words[index][128]) last_seen[n] = 1'b1;
    end else begin
      tag_error_seen[n] = 1'b1;
    end
  endtask

  // The held beat must be the first beat of the channel's case in the new query
  task automatic accept_held_beat(input int n);
    beat_held[n] = 1'b0;
    if (!query_armed || !query_started)
      fail($sformatf("channel %0d took its held beat outside a query", n));
    else if (query_cycle != 0)
      fail($sformatf("channel %0d took its held beat in cycle %0d of the query", n, query_cycle));
    else if (beat_queue[n].size() == 0 || beat_words[beat_queue[n][0]][128:0] != held_beat[n])
      fail($sformatf("channel %0d held a beat that its case does not start with", n));
    else
      accept_beat(n);
  endtask

  task automatic accept_record();
    longint unsigned key;
    longint unsigned count;
    longint unsigned bound;
    longint unsigned sum;
    longint unsigned truth;
    longint unsigned truth_sum;
    key = result_data_sampled[63:0];
    count = 64'(result_data_sampled[95:64]);
    bound = 64'(result_data_sampled[127:96]);
    sum = result_data_sampled[191:128];
    truth = true_count.exists(key) ? 64'(true_count[key]) : 64'd0;
    truth_sum = true_sum.exists(key) ? true_sum[key] : 64'd0;

    if (!query_armed) fail($sformatf("record %h outside a query", result_data_sampled));

    // Invariants against the true occurrences
    if (reported.exists(key)) fail($sformatf("key %h reported twice", key));
    reported[key] = 1'b1;
    if (count < truth) fail($sformatf("key %h undercounted: count %0d, true %0d", key, count, truth));
    if (bound <= count && count - bound > truth)
      fail($sformatf("key %h: count %0d minus error %0d exceeds true count %0d", key, count, bound, truth));
    if (sum > truth_sum) fail($sformatf("key %h: sum %0d exceeds the true sum %0d", key, sum, truth_sum));

    if (compare_records) begin
      if (record_index >= record_total) begin
        fail($sformatf("record %0d not expected: %h last %b", record_index, result_data_sampled, result_last_sampled));
      end else if (record_words[record_index][191:0] != result_data_sampled
                   || record_words[record_index][192] != result_last_sampled) begin
        record_mismatches++;
        if (record_mismatches <= 4)
          fail($sformatf("record %0d is %b %h, expected %b %h", record_index, result_last_sampled, result_data_sampled,
                         record_words[record_index][192], record_words[record_index][191:0]));
      end
    end
    if (last_flags != 0) fail($sformatf("record %0d follows the record with tlast", record_index));
    last_record = result_data_sampled;
    if (result_last_sampled) last_flags++;
    record_index++;
  endtask

  // Transfers and protocol checks at the rising edge
  always @(posedge clk) begin
    core_cycle++;

    if (checks_on) begin
      if (core_reset_sampled) begin
        if (tready_sampled != 8'd0) fail($sformatf("tready %02h during core reset", tready_sampled));
        if (result_valid_sampled) fail("result_tvalid during core reset");
      end else begin
        if (!query_armed && tready_sampled != 8'd0)
          fail($sformatf("tready %02h outside a query", tready_sampled));
        if (query_armed && (tready_sampled & ~query_enable) != 8'd0)
          fail($sformatf("tready %02h on a disabled channel (enable %02h)", tready_sampled, query_enable));
        if ((tready_sampled & last_seen) != 8'd0)
          fail($sformatf("tready %02h after the last beat (last %02h)", tready_sampled, last_seen));
        if (open_running && !end_requested && (tready_sampled & query_enable) != (query_enable & ~last_seen))
          fail($sformatf("tready %02h fell during OPEN (enable %02h, last %02h)", tready_sampled, query_enable, last_seen));
      end

      // AXI4-Stream: a stalled record stays put
      if (result_stalled && !core_reset_sampled) begin
        if (!result_valid_sampled) fail("result_tvalid fell before the record was taken");
        else if (result_data_sampled != result_stalled_data || result_last_sampled != result_stalled_last)
          fail("result record changed while stalled");
      end
    end

    if (!core_reset_sampled) begin
      for (int n = 0; n < 8; n++) begin
        if (tuple_tvalid[n] && tready_sampled[n]) begin
          if (beat_held[n]) accept_held_beat(n);
          else if (query_armed) accept_beat(n);
          else fail($sformatf("channel %0d took a beat outside a query", n));
        end
      end
      if (result_valid_sampled && result_ready_drive) accept_record();
    end

    result_stalled = !core_reset_sampled && result_valid_sampled && !result_ready_drive;
    result_stalled_data = result_data_sampled;
    result_stalled_last = result_last_sampled;

    if (open_running && (last_seen & query_enable) == query_enable) open_running = 1'b0;
    if (query_started && !beats_frozen) query_cycle++;
  end

  // APB master
  logic [31:0] apb_data;
  bit          apb_error;
  int          apb_waits;
  bit          apb_abandoned;
  bit          apb_active = 1'b0;
  bit          apb_start_now = 1'b0;
  bit          apb_trace = 1'b0;
  real         apb_setup_edge;
  real         apb_done_edge;
  real         presetn_fall = 0.0;
  real         presetn_rise = 0.0;
  real         core_release_seen = -1.0e9;
  bit          core_state_read = 1'b0;

  // One process drives every access, so that the many call sites stay small
  bit          apb_request = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0]  apb_request_strobe;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_active = 1'b1;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  // Accesses are driven at falling edges and complete at the rising edge
  // where pready is high. A presetn assertion during one abandons it.
  initial begin
    real started;
    int  limit;
    forever begin
      wait (apb_request);

      // Normally the setup phase starts at a falling edge; right after a reset
      // release the bench starts it at once so that the next edge samples it.
      if (apb_start_now) apb_start_now = 1'b0;
      else @(negedge pclk);
      started = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_write ? apb_request_data : 32'h0;
      pstrb = apb_request_write ? apb_request_strobe : 4'h0;
      apb_setup_edge = last_pclk_edge + PCLK_PERIOD;
      apb_waits = 0;
      apb_abandoned = 1'b0;
      apb_error = 1'b0;
      apb_data = 'x;

      // The APB logic leaves reset a few cycles after presetn rises
      if (!presetn || started - presetn_rise < 4 * PCLK_PERIOD) limit = WAIT_LIMIT + 4;
      else if (started - core_release_seen < 4 * PCLK_PERIOD) limit = RELOAD_WAIT_LIMIT;
      else limit = WAIT_LIMIT;

      @(posedge pclk);
      if (presetn_fall > started) begin
        apb_abandoned = 1'b1;
      end else begin
        @(negedge pclk);
        penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (presetn_fall > started) begin
            apb_abandoned = 1'b1;
            break;
          end
          if (presetn && pready_sampled) break;
          if (presetn) apb_waits++;
          if (apb_waits > limit + 8) break;
        end
        if (!apb_abandoned) begin
          apb_data = prdata_sampled;
          apb_error = pslverr_sampled;

          // The APB side sees the core leave reset
          if (!apb_request_write && apb_request_address == CORE_STATE && !apb_error) begin
            if (core_state_read && !prdata_sampled[0]) core_release_seen = $realtime;
            core_state_read = prdata_sampled[0];
          end
          if (apb_waits > limit) fail($sformatf("APB access to %03h waited %0d cycles", apb_request_address, apb_waits));
        end
      end
      apb_active = 1'b0;
      apb_done_edge = $realtime;
      if (apb_trace)
        $display("%0.3f ns: %s %03h %08h -> %08h error %b waits %0d%s", $realtime, apb_request_write ? "write" : "read",
                 apb_request_address, apb_request_data, apb_data, apb_error, apb_waits, apb_abandoned ? " abandoned" : "");
      apb_request = 1'b0;
    end
  end

  // The bus goes idle at the falling edge after an access unless the next
  // one starts there. Inputs never change at a rising edge, because the order
  // of the bench and the design within that time step is not defined.
  // An idle bus carries noise on the address, direction, data and strobes,
  // which the slave must ignore while psel is low.
  int idle_seed = 7;

  always @(negedge pclk) begin
    if (!apb_active) begin
      psel = 1'b0;
      penable = 1'b0;
      paddr = 12'($random(idle_seed));
      pwrite = 1'($random(idle_seed));
      pwdata = $random(idle_seed);
      pstrb = 4'($random(idle_seed));
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    apb_access(1'b1, address, data, strobe);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address, 32'h0, 4'h0);
  endtask

  // Checked accesses
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    apb_write(address, data, strobe);
    if (apb_abandoned || apb_error) fail($sformatf("write of %08h to %03h failed", data, address));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data);
    apb_write(address, data);
    if (apb_abandoned || !apb_error) fail($sformatf("write of %08h to %03h completed without pslverr", data, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    apb_read(address);
    if (apb_abandoned || apb_error) fail($sformatf("read of %03h failed", address));
    else if ((apb_data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h", address, apb_data, value));
  endtask

  task automatic read_error(input logic [11:0] address);
    apb_read(address);
    if (apb_abandoned || !apb_error) fail($sformatf("read of %03h completed without pslverr", address));
  endtask

  task automatic expect_no_wait(input logic [11:0] address);
    if (apb_waits != 0) fail($sformatf("access to %03h had %0d wait states", address, apb_waits));
  endtask

  // Resets
  task automatic pulse_core_reset(input real length);
    rst_n = 1'b0;
    tag_error_seen = '0;
    if (query_armed) begin
      beats_frozen = 1'b1;
      open_running = 1'b0;
    end
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length);
    presetn = 1'b0;
    presetn_fall = $realtime;
    psel = 1'b0;
    penable = 1'b0;
    #(length);
    presetn = 1'b1;
    presetn_rise = $realtime;
  endtask

  task automatic pulse_both_resets(input real length);
    fork
      pulse_core_reset(length);
      pulse_apb_reset(length);
    join
  endtask

  // Wait for the core to leave reset and finish its CLEAR
  task automatic wait_core_idle(input int limit = 60);
    int tries;
    tries = 0;
    forever begin
      apb_read(STATUS);
      if (!apb_abandoned && !apb_error && apb_data[2:0] == PHASE_IDLE) break;
      tries++;
      if (tries > limit) begin
        fail("core never reached IDLE");
        break;
      end
    end
  endtask

  // Queries
  int irq_enabled = 0;

  task automatic configure(input logic [7:0] enable, input logic [31:0] admit, input logic [31:0] output_threshold,
                           input logic [30:0] tag);
    write_ok(CHANNEL_ENABLE, 32'(enable));
    write_ok(ADMIT_THRESHOLD, admit);
    write_ok(OUTPUT_THRESHOLD, output_threshold);
    write_ok(QUERY_TAG, 32'(tag));
  endtask

  task automatic open_query(input logic [7:0] enable, input logic [30:0] tag, input bit compare);
    arm_query(enable, tag, compare);
    write_ok(CONTROL, COMMAND_OPEN);
  endtask

  // Waits for IRQ_STATUS.done, writing END at the case's cycle if it has one
  task automatic wait_query_done(input logic [31:0] force_end);
    int cycles;
    int limit_cycles;
    bit done;
    bit all_last;
    cycles = 0;

    // OPEN, then a walk of every table, the records and CLEAR, in pclk cycles
    limit_cycles = 200 + (3000 + 4 * record_total + (beat_total > 0 ? int'(beat_cycle(beat_total - 1)) : 0)) / 12;
    done = 1'b0;
    while (!done) begin
      if (force_end != NO_FORCE_END && !end_requested && query_started && 32'(query_cycle) >= force_end) begin
        end_requested = 1'b1;
        all_last = (last_seen & query_enable) == query_enable;
        apb_write(CONTROL, COMMAND_END);
        if (apb_abandoned) fail("END abandoned");
        else if (all_last && !apb_error) fail("END accepted after every channel had seen its last beat");
        else if (!all_last && apb_error && (last_seen & query_enable) != query_enable)
          fail("END rejected during OPEN");
      end
      if (irq_enabled != 0) begin
        @(posedge pclk);
        done = irq_sampled;
      end else begin
        apb_read(IRQ_STATUS);
        done = !apb_error && apb_data[0];
      end
      cycles++;
      if (cycles > limit_cycles) begin
        fail("query never became done");
        break;
      end
    end
  endtask

  // Core registers at the end of a query
  task automatic check_core_counts(input bit check_counts, input logic [7:0] errors_expected);
    for (int n = 0; n < 8; n++) begin
      apb_read(TUPLE_COUNT + 12'(4 * n));
      if (apb_error) fail($sformatf("TUPLE_COUNT %0d read failed", n));
      else if (apb_data != beats_seen[n])
        fail($sformatf("TUPLE_COUNT %0d reads %0d, %0d beats transferred", n, apb_data, beats_seen[n]));
      if (check_counts && beats_seen[n] != expect_words[n])
        fail($sformatf("channel %0d transferred %0d beats, the case expects %0d", n, beats_seen[n], expect_words[n]));
    end
    read_expect(RECORD_COUNT, 32'(record_index));
    read_expect(STATUS, 32'(PHASE_IDLE), 32'h7);
    read_expect(ERRORS, {16'h0, errors_expected, 8'h00}, 32'h0000_FFFF);
    if (errors_expected != 8'd0) begin
      write_ok(ERRORS, 32'h0000_FFFF);
      read_expect(ERRORS, 32'h0, 32'h0000_FFFF);
      tag_error_seen = '0;
    end
  endtask

  // End of query: records, counts, interrupt and errors
  task automatic check_query_end(input bit check_counts, input bit registers = 1'b1);
    logic [7:0] errors_expected;
    if (compare_records) begin
      if (record_index != record_total) fail($sformatf("%0d records received, %0d expected", record_index, record_total));
      if (record_mismatches > 4) fail($sformatf("%0d of %0d records differ", record_mismatches, record_index));
    end
    if (last_flags != (record_index != 0 ? 1 : 0))
      fail($sformatf("%0d records with tlast among %0d", last_flags, record_index));
    errors_expected = tag_error_seen;
    disarm_query();

    if (registers) check_core_counts(check_counts, errors_expected);
    read_expect(IRQ_STATUS, 32'h1, 32'h1);
    expect_no_wait(IRQ_STATUS);
    @(posedge pclk);
    if (irq_sampled != (irq_enabled != 0)) fail($sformatf("irq is %b with done set and IRQ_ENABLE %0d", irq_sampled, irq_enabled));
    write_ok(IRQ_STATUS, 32'h1);
    read_expect(IRQ_STATUS, 32'h0, 32'h1);
    @(posedge pclk);
    if (irq_sampled) fail("irq still high after IRQ_STATUS was cleared");
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure(case_enable, case_admit, case_output, case_tag);
    open_query(case_enable, case_tag, 1'b1);
    wait_query_done(case_force_end);
    check_query_end(1'b1);
  endtask

  // A small query built by the bench: on channel 0 keys A B A A (last), on
  // channel 1 an end beat, and on channel 2 a wrong tag with tlast before its
  // end beat. With OUTPUT_THRESHOLD 3 only A is reported.
  longint unsigned probe_key;

  task automatic build_probe_query(input logic [30:0] tag);
    logic [63:0] key_b;
    probe_key = {$urandom, $urandom};
    key_b = ~probe_key;
    beat_words[0] = {32'd0, 4'd0, 3'd0, 1'b0, 1'b0, tag, 32'd1, probe_key};
    beat_words[1] = {32'd0, 4'd1, 3'd0, 1'b1, 1'b1, tag, 32'd0, 64'd0};
    beat_words[2] = {32'd0, 4'd2, 3'd0, 1'b1, 1'b0, ~tag, 32'd1, probe_key};
    beat_words[3] = {32'd1, 4'd0, 3'd0, 1'b0, 1'b0, tag, 32'd1, key_b};
    beat_words[4] = {32'd1, 4'd2, 3'd0, 1'b1, 1'b1, tag, 32'd0, 64'd0};
    beat_words[5] = {32'd2, 4'd0, 3'd0, 1'b0, 1'b0, tag, 32'd1, probe_key};
    beat_words[6] = {32'd3, 4'd0, 3'd0, 1'b1, 1'b0, tag, 32'd1, probe_key};
    beat_words[7] = BEAT_END;
    beat_total = 7;
    record_total = 1;
    expect_words = '{32'd4, 32'd1, 32'd2, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
  endtask

  // Key A is admitted at its first beat and hit twice, so it is exact
  task automatic check_probe_record(input logic [30:0] tag);
    if (record_index != 1)
      fail($sformatf("probe query with tag %08h gave %0d records", tag, record_index));
    else if (last_record != {64'd3, 32'd0, 32'd3, probe_key})
      fail($sformatf("probe query record %h, expected count 3, error 0 and sum 3 for key %h", last_record, probe_key));
  endtask

  task automatic run_probe_query(input logic [30:0] tag, input bit registers = 1'b1);
    build_probe_query(tag);
    open_query(8'h07, tag, 1'b0);
    wait_query_done(NO_FORCE_END);
    check_probe_record(tag);
    check_query_end(1'b1, registers);
  endtask

  // Opens the small query and waits until its channels have closed, which
  // takes the enable and the tag that the core holds. The query is left to
  // the next core reset.
  task automatic open_probe_query(input logic [30:0] tag);
    int cycles;
    build_probe_query(tag);
    open_query(8'h07, tag, 1'b0);
    cycles = 0;
    while (last_seen != 8'h07 && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    if (last_seen != 8'h07) fail($sformatf("probe query with tag %08h did not close its channels", tag));
    repeat (4) @(posedge clk);
  endtask

  // Start of day: both resets from time zero
  task automatic reset_at_start();
    rst_n = 1'b0;
    presetn = 1'b0;
    presetn_fall = 0.0;
    presetn_rise = 0.0;
    psel = 1'b0;
    penable = 1'b0;
    apb_active = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    tuple_tvalid = '0;
    tuple_tdata = '0;
    tuple_tlast = '0;
    result_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    tag_error_seen = '0;
    disarm_query();
    #(50.3);
    checks_on = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(2.7);
    presetn = 1'b1;
    presetn_rise = $realtime;
    wait_core_idle();
  endtask

  // Cases named in +cases=, separated by commas
  task automatic split_cases(input string list, output string names [$]);
    int from;
    names.delete();
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endtask

  // Workload: result_tready high, throughput over the OPEN phase
  task automatic test_workload(input string names [$]);
    string name;
    real   rate;
    name = names.size() != 0 ? names[0] : "workload";
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;
    run_case(name);
    if (last_transfer < first_transfer || transfer_total == 0) begin
      fail("no transfer in the workload");
    end else begin
      rate = real'(transfer_total) / real'(last_transfer - first_transfer + 1);
      $display("%0d transfers in %0d cycles", transfer_total, last_transfer - first_transfer + 1);
      $display("FIGURE tuples_per_cycle %0.2f", rate);
    end
  endtask

  // Every case folder named, in order
  task automatic test_cases(input string names [$]);
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;
    if (names.size() == 0) fail("no case named with +cases=");
    foreach (names[i]) run_case(names[i]);
  endtask

  // Waits until the running query has reached its cycle
  task automatic wait_open_cycle(input int cycle);
    int limit;
    limit = 0;
    while (!(query_started && query_cycle >= cycle) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 20000) fail($sformatf("query never reached cycle %0d", cycle));
  endtask

  function automatic int middle_cycle();
    int last;
    last = beat_total > 0 ? int'(beat_cycle(beat_total - 1)) : 0;
    return last / 2;
  endfunction

  // Polls CORE_STATE until it reads the value
  task automatic wait_core_state(input bit value, input int limit = 40);
    int tries;
    tries = 0;
    forever begin
      apb_read(CORE_STATE);
      if (apb_error) fail("CORE_STATE read failed");
      expect_no_wait(CORE_STATE);
      if (apb_data[0] == value) break;
      tries++;
      if (tries > limit) begin
        fail($sformatf("CORE_STATE never read %0d", value));
        break;
      end
    end
  endtask

  // Core registers after a core reset
  task automatic expect_core_registers_clear();
    for (int n = 0; n < 8; n++) read_expect(TUPLE_COUNT + 12'(4 * n), 32'h0);
    read_expect(RECORD_COUNT, 32'h0);
    read_expect(STATUS, 32'h0);
    read_expect(ERRORS, 32'h0);
  endtask

  // APB registers after an APB reset
  task automatic expect_apb_registers_clear();
    read_expect(CONTROL, 32'h0);
    read_expect(CHANNEL_ENABLE, 32'h0);
    read_expect(ADMIT_THRESHOLD, 32'h0);
    read_expect(OUTPUT_THRESHOLD, 32'h0);
    read_expect(QUERY_TAG, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(IRQ_STATUS, 32'h0);
  endtask

  task automatic expect_configuration(input logic [7:0] enable, input logic [31:0] admit,
                                      input logic [31:0] output_threshold, input logic [30:0] tag);
    read_expect(CHANNEL_ENABLE, 32'(enable));
    read_expect(ADMIT_THRESHOLD, admit);
    read_expect(OUTPUT_THRESHOLD, output_threshold);
    read_expect(QUERY_TAG, 32'(tag));
  endtask

  // Registers, commands and the order of accesses
  task automatic test_registers(input string names [$]);
    logic [11:0] unmapped [10];
    logic [11:0] writable [5];
    logic [31:0] masks [5];
    logic [31:0] patterns [4];
    int unsigned count_low;
    int unsigned count_high;
    logic [7:0]  last_before;
    string       name;

    // Reset values
    read_expect(CONTROL, 32'h0);
    for (int i = 0; i < 7; i++) begin
      read_expect(CHANNEL_ENABLE + 12'(4 * i), 32'h0);
      expect_no_wait(CHANNEL_ENABLE + 12'(4 * i));
    end
    read_expect(CORE_STATE, 32'h0, 32'h1);
    expect_core_registers_clear();
    @(posedge pclk);
    if (irq_sampled) fail("irq high after reset");

    // Read and write
    writable = '{CHANNEL_ENABLE, ADMIT_THRESHOLD, OUTPUT_THRESHOLD, QUERY_TAG, IRQ_ENABLE};
    masks = '{32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h0000_0001};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (writable[r]) begin
      foreach (patterns[p]) begin
        write_ok(writable[r], patterns[p]);
        read_expect(writable[r], patterns[p] & masks[r]);
      end
    end
    read_expect(CONTROL, 32'h0);

    // Byte strobes, and address bits 1:0 ignored
    write_ok(ADMIT_THRESHOLD, 32'hFFFF_FFFF);
    write_ok(ADMIT_THRESHOLD, 32'h1234_5678, 4'b0101);
    read_expect(ADMIT_THRESHOLD, 32'hFF34_FF78);
    write_ok(ADMIT_THRESHOLD, 32'h0000_0000, 4'b1010);
    read_expect(ADMIT_THRESHOLD, 32'h0034_0078);
    write_ok(ADMIT_THRESHOLD, 32'hFFFF_FFFF, 4'b0000);
    read_expect(ADMIT_THRESHOLD, 32'h0034_0078);
    write_ok(CHANNEL_ENABLE, 32'h0000_00FF, 4'b1110);
    read_expect(CHANNEL_ENABLE, 32'h0000_0000);
    write_ok(QUERY_TAG, 32'hFFFF_FFFF, 4'b1000);
    read_expect(QUERY_TAG, 32'h7F00_0000);
    write_ok(OUTPUT_THRESHOLD + 12'h3, 32'hCAFE_F00D);
    read_expect(OUTPUT_THRESHOLD + 12'h1, 32'hCAFE_F00D);

    // Unmapped addresses and read-only registers change nothing
    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h064, 12'h068, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_error(unmapped[i]);
      write_error(unmapped[i], 32'hFFFF_FFFF);
    end
    write_error(CORE_STATE, 32'hFFFF_FFFF);
    write_error(STATUS, 32'hFFFF_FFFF);
    write_error(TUPLE_COUNT, 32'hFFFF_FFFF);
    write_error(TUPLE_COUNT + 12'h1C, 32'hFFFF_FFFF);
    write_error(RECORD_COUNT, 32'hFFFF_FFFF);
    expect_configuration(8'h00, 32'h0034_0078, 32'hCAFE_F00D, 31'h7F00_0000);
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(CORE_STATE, 32'h0);
    expect_core_registers_clear();

    // Commands in IDLE
    write_error(CONTROL, COMMAND_END);
    write_error(CONTROL, 32'h3);
    write_error(CONTROL, 32'h5);
    write_error(CONTROL, 32'h6);
    write_error(CONTROL, 32'h7);
    write_ok(CONTROL, 32'h0);
    read_expect(STATUS, 32'(PHASE_IDLE), 32'h7);

    // CLEAR runs for at least 128 cycles, so an OPEN right behind it is refused
    write_ok(CONTROL, COMMAND_CLEAR);
    write_error(CONTROL, COMMAND_OPEN);
    wait_core_idle();
    read_expect(IRQ_STATUS, 32'h0);

    // A wrong tag with tlast and a probe query
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;
    configure(8'h07, 32'h0, 32'h3, 31'h11);
    run_probe_query(31'h11);

    // A query with no channel enabled ends at once and reports nothing
    build_probe_query(31'h12);
    record_total = 0;
    expect_words = '{default: 32'd0};
    write_ok(CHANNEL_ENABLE, 32'h0);
    write_ok(QUERY_TAG, 32'h12);
    open_query(8'h00, 31'h12, 1'b1);
    wait_query_done(NO_FORCE_END);
    check_query_end(1'b1);

    // Configuration written back to back behind stale values, then OPEN at once
    name = names.size() != 0 ? names[0] : "workload";
    load_case(name);
    configure(~case_enable, 32'hFFFF_FFFF, 32'hFFFF_FFFF, ~case_tag);
    write_ok(IRQ_ENABLE, 32'h0);
    irq_enabled = 0;
    arm_query(case_enable, case_tag, 1'b1);
    write_ok(CHANNEL_ENABLE, 32'(case_enable));
    write_ok(ADMIT_THRESHOLD, case_admit);
    write_ok(OUTPUT_THRESHOLD, case_output);
    write_ok(QUERY_TAG, 32'(case_tag));
    write_ok(CONTROL, COMMAND_OPEN);

    // Reads while counting, and commands refused in OPEN
    for (int i = 0; i < 8 && open_running; i++) begin
      count_low = beats_seen[i];
      apb_read(TUPLE_COUNT + 12'(4 * i));
      count_high = beats_seen[i];
      if (apb_error) fail("TUPLE_COUNT read during OPEN failed");
      else if (apb_data < count_low || apb_data > count_high)
        fail($sformatf("TUPLE_COUNT %0d reads %0d while %0d to %0d beats were transferred", i, apb_data, count_low, count_high));
    end
    if (open_running) begin
      last_before = last_seen;
      apb_read(STATUS);
      if (apb_error) fail("STATUS read during OPEN failed");
      else if (open_running && apb_data[2:0] != PHASE_OPEN) fail($sformatf("STATUS reads phase %0d in OPEN", apb_data[2:0]));
      else if ((apb_data[15:8] & ~last_seen) != 8'd0 || (last_before & ~apb_data[15:8]) != 8'd0)
        fail($sformatf("STATUS last flags %02h, bench saw %02h to %02h", apb_data[15:8], last_before, last_seen));
    end else begin
      fail($sformatf("case %s is too short for the reads while counting", name));
    end
    // The query cannot be back in IDLE while OPEN still runs
    if (open_running) write_error(CONTROL, COMMAND_OPEN);
    if (open_running) write_error(CONTROL, COMMAND_CLEAR);
    write_ok(QUERY_TAG, 32'(case_tag ^ 31'h4000_0000));
    wait_query_done(case_force_end);

    // IRQ_STATUS is write-one-to-clear and irq follows IRQ_ENABLE
    read_expect(IRQ_STATUS, 32'h1);
    @(posedge pclk);
    if (irq_sampled) fail("irq high with IRQ_ENABLE clear");
    write_ok(IRQ_ENABLE, 32'h1);
    @(posedge pclk);
    if (!irq_sampled) fail("irq low with done and IRQ_ENABLE set");
    write_ok(IRQ_STATUS, 32'h0);
    read_expect(IRQ_STATUS, 32'h1);
    write_ok(IRQ_STATUS, 32'hFFFF_FFFE);
    read_expect(IRQ_STATUS, 32'h1);
    write_ok(IRQ_ENABLE, 32'h0);
    @(posedge pclk);
    if (irq_sampled) fail("irq high after IRQ_ENABLE was cleared");
    check_query_end(1'b1);

    // The tag written during the query is used by the next one
    load_case(name);
    for (int i = 0; i < beat_total; i++) beat_words[i][126:96] = case_tag ^ 31'h4000_0000;
    open_query(case_enable, case_tag ^ 31'h4000_0000, 1'b1);
    wait_query_done(case_force_end);
    check_query_end(1'b1);
  endtask

  // Core reset alone, at the minimum length in mid-traffic and longer in IDLE
  task automatic test_core_reset(input string names [$]);
    string       name;
    logic [30:0] tag;
    real         reset_start;
    real         reset_end;
    name = names.size() != 0 ? names[0] : "workload";
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;

    load_case(name);
    configure(case_enable, case_admit, case_output, case_tag);
    open_query(case_enable, case_tag, 1'b1);
    wait_open_cycle(middle_cycle());
    #(0.3 * core_period);
    fork
      pulse_core_reset(RESET_LENGTH);
      begin
        #(4.0 * PCLK_PERIOD);
        read_expect(CORE_STATE, 32'h1, 32'h1);
      end
    join

    // The first access after the release: the core is still in reset or in CLEAR
    apb_start_now = 1'b1;
    write_error(CONTROL, COMMAND_OPEN);
    apb_read(STATUS);
    if (!apb_error && apb_data[2:0] != PHASE_CLEAR)
      fail($sformatf("STATUS reads phase %0d just after a core reset", apb_data[2:0]));
    disarm_query();
    wait_core_state(1'b0);

    // One idle cycle, so the configuration reload leaves alone and the next
    // access waits behind it
    @(posedge pclk);
    wait_core_idle();
    expect_core_registers_clear();
    read_expect(IRQ_STATUS, 32'h0);
    expect_configuration(case_enable, case_admit, case_output, case_tag);

    // Same configuration, reloaded by the core after its reset
    open_query(case_enable, case_tag, 1'b1);
    wait_query_done(case_force_end);
    check_query_end(1'b1);

    // A long reset in IDLE: what the APB side sees meanwhile
    configure(8'h07, 32'h0, 32'h3, 31'h21);
    #(1.7);
    rst_n = 1'b0;
    reset_start = $realtime;
    apb_start_now = 1'b1;
    read_error(STATUS);
    wait_core_state(1'b1);
    write_ok(QUERY_TAG, 32'h22);
    read_expect(QUERY_TAG, 32'h22);
    write_error(CONTROL, COMMAND_OPEN);
    write_error(ERRORS, 32'h0000_FFFF);
    read_error(TUPLE_COUNT);
    read_error(ERRORS);
    read_expect(CORE_STATE, 32'h1, 32'h1);
    #(reset_start + 40.0 * PCLK_PERIOD - $realtime);
    rst_n = 1'b1;
    reset_end = $realtime;
    wait_core_state(1'b0);

    // Only local reads, back to back, until CLEAR is over (200 core cycles cover it).
    // The bus is never idle, so the configuration reload travels with the OPEN,
    // which must still open the channels that it enables.
    while ($realtime < reset_end + 200.0 * core_period) read_expect(QUERY_TAG, 32'h22);
    run_probe_query(31'h22);

    // A configuration write in flight when the core reset is asserted
    fork
      begin
        apb_write(QUERY_TAG, 32'h23);
      end
      begin
        @(posedge psel);
        #(PCLK_PERIOD + 0.4);
        pulse_core_reset(RESET_LENGTH);
      end
    join
    if (apb_abandoned) fail("write abandoned by a core reset");
    apb_read(QUERY_TAG);
    tag = apb_data[30:0];
    if (tag != 31'h23 && tag != 31'h22) fail($sformatf("QUERY_TAG reads %08h", apb_data));
    wait_core_state(1'b0);
    wait_core_idle();
    run_probe_query(tag);
  endtask

  // APB reset alone in mid-query: the query goes on untouched
  task automatic test_apb_reset(input string names [$]);
    string name;
    bit    irq_after;
    name = names.size() != 0 ? names[0] : "workload";

    // Leave done set so that irq is high when the reset comes
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;
    configure(8'h07, 32'h0, 32'h3, 31'h31);
    build_probe_query(31'h31);
    open_query(8'h03 | 8'h04, 31'h31, 1'b0);
    wait_query_done(NO_FORCE_END);
    disarm_query();

    load_case(name);
    configure(case_enable, case_admit, case_output, case_tag);
    open_query(case_enable, case_tag, 1'b1);
    wait_open_cycle(middle_cycle());
    if (!irq_sampled) fail("irq low with done set before the APB reset");

    // A core read is in flight when presetn is asserted
    fork
      apb_read(STATUS);
      begin
        @(posedge psel);
        #(PCLK_PERIOD + 1.9);
        fork
          pulse_apb_reset(RESET_LENGTH);
          begin
            #(RESET_LENGTH - 2.0);
            irq_after = irq;
          end
        join
      end
    join
    if (!apb_abandoned) fail("access not abandoned by presetn");
    if (irq_after) fail("irq still high at the end of the APB reset");

    // First access after the release, held until the APB logic is out of reset
    apb_start_now = 1'b1;
    read_expect(CHANNEL_ENABLE, 32'h0);
    expect_apb_registers_clear();
    read_expect(CORE_STATE, 32'h0, 32'h1);
    @(posedge pclk);
    if (irq_sampled) fail("irq high after the APB reset");
    if (open_running) begin
      apb_read(STATUS);
      if (open_running && (apb_error || apb_data[2:0] != PHASE_OPEN))
        fail($sformatf("STATUS reads %08h after an APB reset in OPEN", apb_data));
    end

    // No command reached the core, so the query ends with every record
    irq_enabled = 0;
    wait_query_done(case_force_end);
    check_query_end(1'b1);

    // The next query after reprogramming
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;
    configure(8'h07, 32'h0, 32'h3, 31'h32);
    run_probe_query(31'h32);
  endtask

  // Both resets together in mid-query
  task automatic test_both_resets(input string names [$]);
    string name;
    name = names.size() != 0 ? names[0] : "workload";
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;

    load_case(name);
    configure(case_enable, case_admit, case_output, case_tag);
    open_query(case_enable, case_tag, 1'b1);
    wait_open_cycle(middle_cycle());
    #(0.6 * core_period);
    pulse_both_resets(RESET_LENGTH);

    apb_start_now = 1'b1;
    write_ok(CHANNEL_ENABLE, 32'(case_enable));
    disarm_query();
    read_expect(CHANNEL_ENABLE, 32'(case_enable));
    read_expect(ADMIT_THRESHOLD, 32'h0);
    read_expect(OUTPUT_THRESHOLD, 32'h0);
    read_expect(QUERY_TAG, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(IRQ_STATUS, 32'h0);
    wait_core_state(1'b0);
    wait_core_idle();
    expect_core_registers_clear();

    write_ok(IRQ_ENABLE, 32'h1);
    configure(case_enable, case_admit, case_output, case_tag);
    open_query(case_enable, case_tag, 1'b1);
    wait_query_done(case_force_end);
    check_query_end(1'b1);
  endtask

  // Small query, then the length of an undisturbed configuration write in pclk cycles
  task automatic prepare_sweep(output int duration);
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;
    configure(8'h07, 32'h0, 32'h3, 31'h40);
    run_probe_query(31'h40);
    write_ok(QUERY_TAG, 32'h41);
    duration = int'((apb_done_edge - apb_setup_edge) / PCLK_PERIOD + 0.5);
    $display("a configuration write takes %0d pclk cycles", duration);
  endtask

  // Core reset released in every core cycle around a configuration write.
  // Each reset aborts the small query that the previous step left open.
  task automatic test_sweep_core_reset();
    real         t0;
    real         release_time;
    int          duration;
    int          first;
    int          last;
    bit          write_error_seen;
    logic [30:0] tag;
    logic [30:0] previous;

    prepare_sweep(duration);
    previous = 31'h41;
    first = -int'(PCLK_PERIOD / core_period);
    last = int'((duration + 2) * PCLK_PERIOD / core_period);
    for (int k = first; k <= last; k++) begin
      tag = 31'h100 + 31'(k - first);
      t0 = last_pclk_edge + PCLK_PERIOD * $ceil((RESET_LENGTH + 3.0 * PCLK_PERIOD) / PCLK_PERIOD);
      release_time = t0 + k * core_period + 0.37 * core_period;
      fork
        begin
          #(release_time - RESET_LENGTH - $realtime);
          pulse_core_reset(RESET_LENGTH);
        end
        begin
          #(t0 - 0.75 * PCLK_PERIOD - $realtime);
          apb_write(QUERY_TAG, 32'(tag));
          write_error_seen = apb_error;
          if (apb_setup_edge - t0 > 0.01 || t0 - apb_setup_edge > 0.01) fail("sweep write started off its edge");
        end
      join
      disarm_query();
      apb_read(QUERY_TAG);
      if (!write_error_seen && apb_data[30:0] != tag)
        fail($sformatf("core reset at %0d: QUERY_TAG reads %08h after a good write of %08h", k, apb_data, tag));
      else if (apb_data[30:0] != tag && apb_data[30:0] != previous)
        fail($sformatf("core reset at %0d: QUERY_TAG reads %08h", k, apb_data));
      previous = apb_data[30:0];
      wait_core_state(1'b0);
      wait_core_idle();
      open_probe_query(previous);
    end
    wait_query_done(NO_FORCE_END);
    check_probe_record(previous);
    check_query_end(1'b1);
    $display("core reset released in %0d steps, done at %0.1f us", last - first + 1, $realtime / 1000.0);
  endtask

  // APB reset released in every pclk cycle around a configuration write
  task automatic test_sweep_apb_reset();
    real         t0;
    real         release_time;
    int          duration;
    int          first;
    int          last;
    bit          write_error_seen;
    logic [30:0] tag;

    prepare_sweep(duration);

    // The first steps start the write while presetn is still low, so it is
    // held until the APB logic is out of reset. The last ones assert presetn
    // in the middle of the write, which abandons it.
    first = -2;
    last = duration + 10;
    for (int k = first; k <= last; k++) begin
      tag = 31'h200 + 31'(k - first);
      t0 = last_pclk_edge + PCLK_PERIOD * $ceil((RESET_LENGTH + 3.0 * PCLK_PERIOD) / PCLK_PERIOD);
      release_time = t0 + k * PCLK_PERIOD + 0.37 * PCLK_PERIOD;
      fork
        begin
          #(release_time - RESET_LENGTH - $realtime);
          pulse_apb_reset(RESET_LENGTH);
        end
        begin
          #(t0 - 0.75 * PCLK_PERIOD - $realtime);
          apb_write(QUERY_TAG, 32'(tag));
          if (!apb_abandoned && apb_error) fail($sformatf("APB reset at %0d: write failed", k));

          // A write that ends before presetn falls is lost with the register
          write_error_seen = apb_abandoned || apb_done_edge < release_time - RESET_LENGTH;
        end
      join
      if (write_error_seen) begin
        #(release_time - $realtime);
        read_expect(QUERY_TAG, 32'h0);
        write_ok(QUERY_TAG, 32'(tag));
      end
      read_expect(QUERY_TAG, 32'(tag));
      read_expect(CHANNEL_ENABLE, 32'h0);
      write_ok(CHANNEL_ENABLE, 32'h07);
      write_ok(ADMIT_THRESHOLD, 32'h0);
      write_ok(OUTPUT_THRESHOLD, 32'h3);
      write_ok(IRQ_ENABLE, 32'h1);
      run_probe_query(tag, 1'b0);
    end
    $display("APB reset released in %0d steps, done at %0.1f us", last - first + 1, $realtime / 1000.0);
  endtask

  // A beat offered with tlast as software ends the query stays with the scan
  // engine. The next query, under another tag, must take it first and drop it.
  task automatic test_held_beat();
    logic [30:0] old_tag;
    int          first;
    int          cycles;

    load_case("leftover");
    first = 0;
    while (first < beat_total && beat_channel(first) != 3) first++;
    if (first == beat_total || beat_cycle(first) != 0 || !beat_words[first][128]
        || beat_words[first][126:96] == case_tag)
      fail("case leftover does not start with a foreign beat with tlast on channel 3");
    held_beat[3] = beat_words[first][128:0];
    old_tag = beat_words[first][126:96];

    // The query that software ends: channels 0 to 2 close, channel 3 stays silent
    configure(8'h0F, 32'h0, 32'h3, old_tag);
    build_probe_query(old_tag);
    open_query(8'h0F, old_tag, 1'b0);
    cycles = 0;
    while (last_seen != 8'h07 && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    // The beat is offered from the first cycle in which END has closed channel 3
    end_requested = 1'b1;
    fork
      write_ok(CONTROL, COMMAND_END);
      begin
        @(posedge clk);
        while (tready_sampled[3]) @(posedge clk);
        beat_held[3] = 1'b1;
      end
    join
    wait_query_done(NO_FORCE_END);
    check_probe_record(old_tag);
    check_query_end(1'b1);
    if (!beat_held[3]) fail("the held beat was taken by the ended query");

    // The next query
    load_case("leftover");
    configure(case_enable, case_admit, case_output, case_tag);
    open_query(case_enable, case_tag, 1'b1);
    wait_query_done(case_force_end);
    if (beat_held[3]) fail("the held beat was never taken");
    beat_held[3] = 1'b0;
    if (!tag_error_seen[3]) fail("the held beat was not counted as a tag error");
    check_query_end(1'b1);
  endtask

  // Configuration written while a query runs belongs to the next query.
  // The workload gets the enable, thresholds and tag of tlast_disabled in
  // OPEN, with an output threshold of 0 that the merge then overwrites.
  task automatic test_configuration_in_query();
    logic [7:0]  next_enable;
    logic [31:0] next_admit;
    logic [31:0] next_output;
    logic [30:0] next_tag;
    int          cycles;

    load_case("tlast_disabled");
    next_enable = case_enable;
    next_admit = case_admit;
    next_output = case_output;
    next_tag = case_tag;

    load_case("workload");
    configure(case_enable, case_admit, case_output, case_tag);
    open_query(case_enable, case_tag, 1'b1);
    wait_open_cycle(1);
    write_ok(CHANNEL_ENABLE, 32'(next_enable));
    write_ok(ADMIT_THRESHOLD, next_admit);
    write_ok(OUTPUT_THRESHOLD, 32'h0);
    write_ok(QUERY_TAG, 32'(next_tag));
    if (!open_running) fail("workload ended before the configuration writes");

    cycles = 0;
    while (record_index == 0 && cycles < 1000) begin
      @(posedge pclk);
      cycles++;
    end
    write_ok(OUTPUT_THRESHOLD, next_output);
    @(posedge pclk);
    if (irq_sampled) fail("query done before the output threshold write in MERGE completed");
    wait_query_done(case_force_end);
    check_query_end(1'b1);

    // No write between the queries
    load_case("tlast_disabled");
    open_query(case_enable, case_tag, 1'b1);
    wait_query_done(case_force_end);
    check_query_end(1'b1);
  endtask

  // Channel 1 closes with an end beat and channel 0 sends key A three times,
  // then a last A whose cycle the END sweep sets. A is admitted at its first
  // beat, so its record is exact with or without the last beat.
  task automatic build_end_race_query(input logic [30:0] tag);
    probe_key = {$urandom, $urandom};
    beat_words[0] = {32'd0, 4'd0, 3'd0, 1'b0, 1'b0, tag, 32'd1, probe_key};
    beat_words[1] = {32'd0, 4'd1, 3'd0, 1'b1, 1'b1, tag, 32'd0, 64'd0};
    beat_words[2] = {32'd1, 4'd0, 3'd0, 1'b0, 1'b0, tag, 32'd1, probe_key};
    beat_words[3] = {32'd2, 4'd0, 3'd0, 1'b0, 1'b0, tag, 32'd1, probe_key};
    beat_words[4] = {32'hFFFF_FFFF, 4'd0, 3'd0, 1'b1, 1'b0, tag, 32'd1, probe_key};
    beat_words[5] = BEAT_END;
    beat_total = 5;
    record_total = 1;
  endtask

  // One step: END written, and the last beat offered a given number of core
  // cycles after the write's setup phase starts (never if negative). Returns
  // the cycle in which tready of channel 0 was first seen low.
  task automatic run_end_race(input logic [30:0] tag, input int offset, output int closed, output bit refused,
                              output bit taken);
    int          cycles;
    int unsigned count;

    write_ok(QUERY_TAG, 32'(tag));
    read_expect(IRQ_STATUS, 32'h0);
    build_end_race_query(tag);
    open_query(8'h03, tag, 1'b0);
    cycles = 0;
    while (!(beats_seen[0] == 3 && last_seen[1]) && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge pclk);
    #(1.0);
    end_requested = 1'b1;
    closed = -1;
    fork
      apb_write(CONTROL, COMMAND_END);
      begin
        @(negedge pclk);
        cycles = 0;
        while (closed < 0 || cycles <= offset) begin
          @(posedge clk);
          if (closed < 0 && !tready_sampled[0]) closed = cycles;
          cycles++;
          if (cycles == offset) begin
            #(0.1);
            beat_words[4][167:136] = 32'(query_cycle);
          end
        end
      end
    join
    refused = apb_error;
    if (apb_abandoned) fail("END abandoned");
    wait_query_done(NO_FORCE_END);

    // The query ends once, with or without the last beat
    taken = last_seen[0];
    count = taken ? 4 : 3;
    if (refused && !taken) fail($sformatf("END at offset %0d refused while channel 0 was open", offset));
    if (record_index != 1 || last_flags != 1)
      fail($sformatf("END at offset %0d: %0d records, %0d with tlast", offset, record_index, last_flags));
    else if (last_record != {64'(count), 32'd0, 32'(count), probe_key})
      fail($sformatf("END at offset %0d: record %h, expected count %0d", offset, last_record, count));
    read_expect(TUPLE_COUNT, 32'(count));
    read_expect(RECORD_COUNT, 32'h1);
    check_query_end(1'b0, 1'b0);
  endtask

  task automatic test_end_race();
    int closed;
    int closed_first;
    int outcomes [3];
    bit refused;
    bit taken;

    configure(8'h03, 32'h0, 32'h3, 31'h300);
    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;

    // Where END closes the channel with no last beat, then a sweep across it
    run_end_race(31'h300, -1, closed_first, refused, taken);
    if (refused || taken) fail("END without a last beat failed");
    outcomes = '{default: 0};
    for (int offset = closed_first - 10; offset <= closed_first; offset++) begin
      run_end_race(31'h301 + 31'(offset - closed_first + 10), offset, closed, refused, taken);
      if (refused) outcomes[0]++;
      else if (taken) outcomes[1]++;
      else outcomes[2]++;
    end
    $display("END sweep around cycle %0d: %0d refused, %0d accepted with the last beat, %0d without",
             closed_first, outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
      fail("END sweep missed the cycle where END and the last beat meet");
  endtask

  // A write of 1 to IRQ_STATUS.done at the pclk edges around the done event.
  // A clear that lands on the setting edge must lose, so done never stays
  // low unless irq was seen high before the write completed.
  task automatic test_done_clear_race();
    real opened;
    real cleared;
    int  rise;
    int  target;
    int  meet;

    write_ok(IRQ_ENABLE, 32'h1);
    irq_enabled = 1;
    configure(8'h07, 32'h0, 32'h3, 31'h400);
    build_probe_query(31'h400);
    open_query(8'h07, 31'h400, 1'b0);
    opened = apb_done_edge;
    irq_rise = -1.0;
    irq_watch = 1'b1;
    wait_query_done(NO_FORCE_END);
    #(1.0);
    rise = int'((irq_rise - opened) / PCLK_PERIOD);
    check_probe_record(31'h400);
    check_query_end(1'b1, 1'b0);

    meet = 0;
    for (int step = -2; step <= 2; step++) begin
      write_ok(QUERY_TAG, 32'h401 + 32'(step + 2));
      build_probe_query(31'h401 + 31'(step + 2));
      open_query(8'h07, 31'h401 + 31'(step + 2), 1'b0);
      opened = apb_done_edge;
      irq_rise = -1.0;

      // The write completes at the edge that would first sample irq high, plus the step
      target = rise - 1 + step;
      while (last_pclk_edge + 1.0 < opened + (target - 2) * PCLK_PERIOD) @(posedge pclk);
      write_ok(IRQ_STATUS, 32'h1);
      expect_no_wait(IRQ_STATUS);
      cleared = apb_done_edge;
      while (last_pclk_edge < opened + (rise + 8) * PCLK_PERIOD) @(posedge pclk);
      #(1.0);
      wait_core_idle();
      check_probe_record(31'h401 + 31'(step + 2));
      apb_read(IRQ_STATUS);
      $display("step %0d: write at %0.1f, irq at %0.1f, done %0d", step, (cleared - opened) / PCLK_PERIOD, (irq_rise - opened) / PCLK_PERIOD, apb_data[0]);
      if (irq_rise < 0.0 && apb_data[0] == 1'b0) begin
        fail($sformatf("done lost to a clear at step %0d", step));
      end else if (irq_rise >= 0.0 && irq_rise < cleared + 1.0) begin
        if (apb_data[0] != 1'b0) fail($sformatf("done not cleared by a write after it was set, step %0d", step));
      end else begin
        if (apb_data[0] != 1'b1) fail($sformatf("done cleared by a write before it was set, step %0d", step));
        if (irq_rise < cleared + PCLK_PERIOD + 1.0) meet++;
      end
      disarm_query();
      write_ok(IRQ_STATUS, 32'h1);
      read_expect(IRQ_STATUS, 32'h0);
    end
    irq_watch = 1'b0;
    $display("done and its clear met on one edge in %0d of 5 steps", meet);
    if (meet == 0) fail("the IRQ_STATUS sweep never met the done event");
  endtask

  // Query control around the edges of a query
  task automatic test_control();
    test_held_beat();
    test_configuration_in_query();
    test_end_race();
    test_done_clear_race();
  endtask

  initial begin
    string names [$];
    real   watchdog_us;
    error_count = 0;
    checks_on = 1'b0;
    irq_enabled = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    apb_trace = $test$plusargs("trace_apb");
    void'($urandom(seed));
    split_cases(case_list, names);

    // Watchdog, a few times the longest run seen on the RTL
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 40.0 + 30.0 * names.size();
    if (test_name == "sweep_core") watchdog_us = watchdog_us + 160.0;
    if (test_name == "sweep_apb") watchdog_us = watchdog_us + 60.0;
    if (test_name == "control") watchdog_us = watchdog_us + 80.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0.1f us", watchdog_us);
        $finish;
      end
    join_none

    reset_at_start();
    case (test_name)
      "workload":   test_workload(names);
      "cases":      test_cases(names);
      "registers":  test_registers(names);
      "core_reset": test_core_reset(names);
      "apb_reset":  test_apb_reset(names);
      "both_reset": test_both_resets(names);
      "sweep_core": test_sweep_core_reset();
      "sweep_apb":  test_sweep_apb_reset();
      "control":    test_control();
      default:      fail({"unknown test ", test_name});
    endcase

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
