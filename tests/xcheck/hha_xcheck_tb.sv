`timescale 1ns/1fs
// Four-state reset check of hha_top, which must leave no control output unknown after reset
module hha_xcheck_tb;

  localparam real CORE_PERIOD = 0.833333;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int BEATS = 12;
  localparam logic [30:0] TAG = 31'h2b5a_0c31;
  localparam int REPORT_LIMIT = 20;
  localparam real WATCHDOG_NS = 60000.0;

  // registers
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

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic [7:0]    tuple_tvalid;
  logic [7:0]    tuple_tready;
  logic [127:0]  tuple_tdata [8];
  logic [7:0]    tuple_tlast;
  logic          result_tvalid;
  logic          result_tready;
  logic [191:0]  result_tdata;
  logic          result_tlast;
  logic [11:0]   paddr;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [31:0]   pwdata;
  logic [3:0]    pstrb;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;
  logic          scan_en;
  logic          test_mode;
  logic [215:0]  scan_in;
  logic [215:0]  scan_out;

  bit            watching = 1'b0;
  int            unknowns = 0;
  int            core_samples = 0;
  int            apb_samples = 0;
  int            records = 0;
  logic [31:0]   read_data;
  logic          read_error;

  hha_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tuple0_tvalid (tuple_tvalid[0]),
    .tuple0_tready (tuple_tready[0]),
    .tuple0_tdata  (tuple_tdata[0]),
    .tuple0_tlast  (tuple_tlast[0]),
    .tuple1_tvalid (tuple_tvalid[1]),
    .tuple1_tready (tuple_tready[1]),
    .tuple1_tdata  (tuple_tdata[1]),
    .tuple1_tlast  (tuple_tlast[1]),
    .tuple2_tvalid (tuple_tvalid[2]),
    .tuple2_tready (tuple_tready[2]),
    .tuple2_tdata  (tuple_tdata[2]),
    .tuple2_tlast  (tuple_tlast[2]),
    .tuple3_tvalid (tuple_tvalid[3]),
    .tuple3_tready (tuple_tready[3]),
    .tuple3_tdata  (tuple_tdata[3]),
    .tuple3_tlast  (tuple_tlast[3]),
    .tuple4_tvalid (tuple_tvalid[4]),
    .tuple4_tready (tuple_tready[4]),
    .tuple4_tdata  (tuple_tdata[4]),
    .tuple4_tlast  (tuple_tlast[4]),
    .tuple5_tvalid (tuple_tvalid[5]),
    .tuple5_tready (tuple_tready[5]),
    .tuple5_tdata  (tuple_tdata[5]),
    .tuple5_tlast  (tuple_tlast[5]),
    .tuple6_tvalid (tuple_tvalid[6]),
    .tuple6_tready (tuple_tready[6]),
    .tuple6_tdata  (tuple_tdata[6]),
    .tuple6_tlast  (tuple_tlast[6]),
    .tuple7_tvalid (tuple_tvalid[7]),
    .tuple7_tready (tuple_tready[7]),
    .tuple7_tdata  (tuple_tdata[7]),
    .tuple7_tlast  (tuple_tlast[7]),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  task automatic unknown(input string name, input logic [215:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK UNKNOWN %s = %h at %0.3f ns", name, value, $realtime);
  endtask

  // Core outputs, every core cycle from release on. scan_out is left out: after
  // stitching it follows a chain's last flop, which may hold data with no reset.
  always @(posedge clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown(tuple_tready))
        unknown("tuple_tready", 216'(tuple_tready));
      if ($isunknown(result_tvalid))
        unknown("result_tvalid", 216'(result_tvalid));
      if ($isunknown(result_tlast))
        unknown("result_tlast", 216'(result_tlast));
      if (result_tvalid === 1'b1 && $isunknown(result_tdata))
        unknown("result_tdata", 216'(result_tdata));
    end
  end

  // APB outputs, every pclk cycle from release on
  always @(posedge pclk) begin
    if (watching) begin
      apb_samples++;
      if ($isunknown(pready))
        unknown("pready", 216'(pready));
      if ($isunknown(pslverr))
        unknown("pslverr", 216'(pslverr));
      if ($isunknown(irq))
        unknown("irq", 216'(irq));
      if (psel && penable && pready === 1'b1 && !pwrite && $isunknown(prdata))
        unknown("prdata", 216'(prdata));
    end
  end

  always @(posedge clk) begin
    if (watching && result_tvalid === 1'b1 && result_tready)
      records++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = 4'hF;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready !== 1'b0)
        break;
      waited++;
      if (waited > 64) begin
        $display("XCHECK STUCK access to %h waits over 64 pclk cycles", address);
        $error("XCHECK FAIL");
        break;
      end
    end
    read_data = prdata;
    read_error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic send_beats(input int channel);
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      tuple_tvalid[channel] = 1'b1;
      tuple_tdata[channel] = {1'b0, TAG, 32'd1, 64'(beat % 4 + 16 * channel)};
      tuple_tlast[channel] = beat == BEATS - 1;
      do
        @(posedge clk);
      while (tuple_tready[channel] !== 1'b1);
    end
    @(negedge clk);
    tuple_tvalid[channel] = 1'b0;
    tuple_tlast[channel] = 1'b0;
  endtask

  // inputs idle and known, both resets held from time zero
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    tuple_tvalid = '0;
    tuple_tlast = '0;
    for (int channel = 0; channel < 8; channel++)
      tuple_tdata[channel] = '0;
    result_tready = 1'b1;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  initial begin
    repeat (RESET_APB_CYCLES) @(posedge pclk);
    #(APB_PERIOD / 4);
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;

    // idle until the core has left CLEAR
    do
      apb_access(1'b0, STATUS, '0);
    while (read_data[2:0] !== 3'd0 || read_error !== 1'b0);
    apb_access(1'b0, CORE_STATE, '0);
    apb_access(1'b0, ERRORS, '0);

    // one short query on every channel
    apb_access(1'b1, CHANNEL_ENABLE, 32'hFF);
    apb_access(1'b1, ADMIT_THRESHOLD, 32'd0);
    apb_access(1'b1, OUTPUT_THRESHOLD, 32'd1);
    apb_access(1'b1, QUERY_TAG, 32'(TAG));
    apb_access(1'b1, IRQ_ENABLE, 32'd1);
    apb_access(1'b1, CONTROL, 32'd1);
    for (int channel = 0; channel < 8; channel++) begin
      fork
        automatic int lane = channel;
        send_beats(lane);
      join_none
    end
    wait fork;
    wait (irq === 1'b1);

    // counters and done
    for (int channel = 0; channel < 8; channel++)
      apb_access(1'b0, TUPLE_COUNT + 12'(4 * channel), '0);
    apb_access(1'b0, RECORD_COUNT, '0);
    apb_access(1'b1, IRQ_STATUS, 32'd1);
    repeat (300) @(posedge clk);

    $display("XCHECK RESULT core_samples %0d apb_samples %0d records %0d unknowns %0d",
             core_samples, apb_samples, records, unknowns);
    if (unknowns != 0 || records == 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK TIMEOUT at %0.3f ns", $realtime);
    $error("XCHECK FAIL");
    $finish;
  end

endmodule
