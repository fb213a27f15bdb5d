// One count-min row: 512 saturating 32-bit counters in two 128x64 banks.
// A tuple reads its counter in S1, registers the word in S2, and in S3 adds one
// to the newest value and writes it back. The two tuples ahead of it write at or
// after its read edge, so their counts are forwarded from S4 and S5 instead.
module hha_sketch_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        hash_valid,
  input  logic [8:0]  hash_index,
  input  logic        clearing,
  input  logic [6:0]  clear_address,
  output logic [31:0] count,
  output logic        saturated
);

  logic        s1_valid;
  logic [8:0]  s1_index;
  logic        s2_valid;
  logic [8:0]  s2_index;
  logic        s3_valid;
  logic [8:0]  s3_index;
  logic        s4_valid;
  logic [8:0]  s4_index;
  logic [31:0] s5_count;

  logic [1:0]        read_enable;
  logic [1:0]        write_enable;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_clk;
  logic [1:0][63:0]  read_data;
  logic [1:0][63:0]  s3_data;
  logic [6:0]        write_address;
  logic [63:0]       write_data;
  logic [63:0]       write_mask;

  logic        newer_hit;
  logic        older_hit;
  logic        from_memory;
  logic [5:0]  select_next;
  logic [5:0]  s3_select;
  logic [31:0] current;
  logic [32:0] carry;
  logic [31:0] next_count;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= hash_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= hash_index;
    s2_index <= s1_index;
    s3_index <= s2_index;
    s4_index <= s3_index;
  end

  // S1 read, address registered at the macro
  assign read_enable[0] = s1_valid & !s1_index[8];
  assign read_enable[1] = s1_valid & s1_index[8];

  // S3 write, or the clear sweep. An empty S3 selects nothing and adds nothing,
  // so its write data is zero and the clear needs no data multiplexer.
  assign write_enable[0] = clearing | (s3_valid & !s3_index[8]);
  assign write_enable[1] = clearing | (s3_valid & s3_index[8]);
  assign write_address = clearing ? clear_address : s3_index[7:1];
  assign write_data = {next_count, next_count};
  assign write_mask = {{32{s3_index[0] | clearing}}, {32{!s3_index[0] | clearing}}};

  // A bank is clocked for a read or a write, because S1 and S3 often use different banks
  assign bank_enable = read_enable | write_enable;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    hha_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .test_mode (test_mode),
      .gated_clk (bank_clk[b])
    );

    hha_rf128x64 u_bank (
      .clk           (bank_clk[b]),
      .read_enable   (read_enable[b]),
      .read_address  (s1_index[7:1]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // S2 data registers, nothing in front of them
  always_ff @(posedge clk) begin
    s3_data <= read_data;
  end

  // S2 forwarding choice: S3 now is S4 next cycle, S4 now is S5 next cycle
  assign newer_hit = s3_valid & (s3_index == s2_index);
  assign older_hit = s4_valid & (s4_index == s2_index);
  assign from_memory = s2_valid & !newer_hit & !older_hit;
  assign select_next[0] = s2_valid & newer_hit;
  assign select_next[1] = s2_valid & !newer_hit & older_hit;
  assign select_next[2] = from_memory & !s2_index[8] & !s2_index[0];
  assign select_next[3] = from_memory & !s2_index[8] & s2_index[0];
  assign select_next[4] = from_memory & s2_index[8] & !s2_index[0];
  assign select_next[5] = from_memory & s2_index[8] & s2_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s3_select <= '0;
    end else begin
      s3_select <= select_next;
    end
  end

  // S3 newest value, saturating increment
  assign current = ({32{s3_select[0]}} & count)
                 | ({32{s3_select[1]}} & s5_count)
                 | ({32{s3_select[2]}} & s3_data[0][31:0])
                 | ({32{s3_select[3]}} & s3_data[0][63:32])
                 | ({32{s3_select[4]}} & s3_data[1][31:0])
                 | ({32{s3_select[5]}} & s3_data[1][63:32]);

  // Bit i flips when every bit below it is one. Each carry is its own AND so
  // synthesis builds a shallow tree instead of a ripple chain.
  always_comb begin
    for (int i = 0; i < 33; i++) begin
      carry[i] = s3_valid & (&(current | (32'hFFFF_FFFF << i)));
    end
  end

  assign saturated = carry[32];
  assign next_count = (current ^ carry[31:0]) | {32{saturated}};

  // S4 holds the new count, S5 keeps it one cycle more for forwarding
  always_ff @(posedge clk) begin
    count <= next_count;
    s5_count <= count;
  end

  // assertions
  // The checks wait for four cycles of reset, since a random start leaves the registers
  // here inconsistent until the reset stages reach them, and can give a reset stage
  // that is low for a cycle or two before the real reset arrives.
  logic [2:0] reset_cycles = '0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= checking ? reset_cycles : '0;
    end else if (!checking) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  assign checking = reset_cycles[2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (checking && (read_enable[b] || write_enable[b]))
        assert (bank_enable[b]) else $error("bank %0d accessed without a clock pulse", b);
    end
    if (checking && clearing)
      assert (!s1_valid && !s3_valid) else $error("tuple in the sketch during a clear");
  end

endmodule
