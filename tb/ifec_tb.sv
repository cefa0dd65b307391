// =============================================================================
// ifec_tb.sv: self-checking top-level testbench of the decoder
// =============================================================================

`timescale 1ns / 1ps

module ifec_tb;

  import ifec_ref_model::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int PAIRS         = 31;
  localparam int OUTPUT_PAIRS  = 28;
  localparam int LATENCY_LIMIT = 71;
  localparam int CLIP_RESET    = 31;
  localparam int RING_SIZE     = 4;
  localparam int MAX_EDGES     = 1 << 17;
  localparam int CLEAR_CHOICES = 3;
  localparam int VECTOR_LIMIT  = 64;
  localparam int VECTOR_BITS   = 712;
  localparam int VECTOR_CLIP   = 456;
  localparam int VECTOR_OUTPUT = 455;

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_CLIP      = 8'h04;
  localparam logic [7:0] ADDR_CODEWORDS = 8'h08;
  localparam logic [7:0] ADDR_CORRECTED = 8'h0C;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // ---------------------------------------------------------------------------
  // Array size
  // ---------------------------------------------------------------------------

  // Each level's design JSON sets IFEC_ACS_UNITS for the bench. Without it, or
  // with a size other than 32 or 64, the DUT's module name below is an
  // undefined macro and the build stops.
  localparam int ACS_UNITS = `IFEC_ACS_UNITS;

  // One pair a section at the closest spacing
  localparam int SECTION_CYCLES  = 64 / ACS_UNITS;
  localparam int PAIR_SPACING    = SECTION_CYCLES;
  localparam int WORD_CYCLES     = PAIRS * PAIR_SPACING;

  // Backward sections 30 down to 3, then idle until the next pair 30
  localparam int BACKWARD_CYCLES = 28 * SECTION_CYCLES;
  localparam int IDLE_CYCLES     = WORD_CYCLES - BACKWARD_CYCLES;

  // Pair 30's branch metrics, the backward pass, the five combine stages, the
  // output buffer and the output register
  localparam int LAUNCH_DELAY    = 1 + BACKWARD_CYCLES + 5 + 2;
  localparam int LATENCY         = LAUNCH_DELAY + 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        aclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        aresetn     = 1'b0;
  logic        in_valid    = 1'b0;
  logic        in_start    = 1'b0;
  logic [3:0]  in_llr0     = '0;
  logic [3:0]  in_llr1     = '0;
  logic        out_valid;
  logic        out_start;
  logic [5:0]  out_llr0;
  logic [5:0]  out_llr1;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_bvalid;
  logic        axi_bready  = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr  = '0;
  logic        axi_rvalid;
  logic        axi_rready  = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  `define IFEC_TOP_32 ifec
  `define IFEC_TOP_64 ifec64
  `define IFEC_TOP(units) `IFEC_TOP_``units

  `IFEC_TOP(`IFEC_ACS_UNITS) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_llr0     (in_llr0),
    .in_llr1     (in_llr1),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_llr0    (out_llr0),
    .out_llr1    (out_llr1),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test_name      = "workload";
  int    seed           = 1;
  int    max_failures   = 1;
  int    failures       = 0;
  int    watchdog_edges = 40000;
  int    min_pairs      = 1;
  int    min_reads      = 1;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // aclk rises with every odd clk edge, in the same time step as clk
  real period_ns  = 1.2048;
  int  edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    failures++;
    if (failures >= max_failures) $finish;
  endfunction

  // Reset windows in clk edges, from the first edge with the reset low up to
  // the first edge with it high again
  int core_reset_begin     = 1;
  int core_reset_end       = 9;
  int register_reset_begin = 1;
  int register_reset_end   = 9;

  always @(negedge clk) begin
    rst_n   <= !(edge_count + 1 >= core_reset_begin && edge_count + 1 < core_reset_end);
    aresetn <= !(edge_count + 1 >= register_reset_begin && edge_count + 1 < register_reset_end);
  end

  // ---------------------------------------------------------------------------
  // Stream model
  // ---------------------------------------------------------------------------

  // CTRL.ENABLE and CLIP as the decoder sees them
  bit        reg_enable      = 1'b1;
  int        reg_clip        = CLIP_RESET;

  bit        model_took_last = 1'b0;
  bit        model_open      = 1'b0;
  int        model_pairs     = 0;
  int        model_clip      = CLIP_RESET;
  int        model_vector    = -1;
  codeword_t model_channel;

  // Vector file line being driven, or -1
  int        pending_vector  = -1;

  // Decoded words awaiting output, oldest first
  int ring_edge   [RING_SIZE];
  int ring_llr    [RING_SIZE][INFO_BITS];
  int ring_fixed  [RING_SIZE][OUTPUT_PAIRS];
  int ring_number [RING_SIZE];
  int ring_vector [RING_SIZE];
  int ring_head   = 0;
  int ring_count  = 0;

  int words_started   = 0;
  int words_completed = 0;
  int words_dropped   = 0;
  int words_sent      = 0;
  int pairs_taken     = 0;
  int pairs_checked   = 0;

  // Decode vectors from the reference model, one codeword a line. The file
  // is named relative to the project root, where every run starts.
  logic [VECTOR_BITS-1:0] vectors [VECTOR_LIMIT] = '{default: '0};
  int                     vector_count = 0;

  function automatic int vector_input(int index, int j);
    return int'($signed(vectors[index][VECTOR_BITS-1-4*j -: 4]));
  endfunction

  function automatic int vector_clip(int index);
    return int'(vectors[index][VECTOR_CLIP +: 8]);
  endfunction

  function automatic int vector_output(int index, int i);
    return int'($signed(vectors[index][VECTOR_OUTPUT-8*i -: 8]));
  endfunction

  function automatic int vector_corrected(int index);
    return int'(vectors[index][7:0]);
  endfunction

  // Core reset at this edge and the two before, for the register readies
  bit rst_now    = 1'b0;
  bit rst_last   = 1'b0;
  bit rst_before = 1'b0;

  function automatic void complete_word(int edge_number);
    soft_t llr;
    int    slot;
    int    fixed;
    int    total;
    decode(model_channel, llr);
    if (ring_count == RING_SIZE) begin
      fail("too many decoded words in flight");
      return;
    end
    slot = (ring_head + ring_count) % RING_SIZE;
    ring_edge[slot]   = edge_number;
    ring_number[slot] = words_completed;
    ring_vector[slot] = model_vector;

    // Kept rolled to hold down the Verilator build time
    /*verilator unroll_disable*/
    for (int i = 0; i < INFO_BITS; i++)
      ring_llr[slot][i] = clip_llr(llr[i], model_clip);
    /*verilator unroll_disable*/
    for (int p = 0; p < OUTPUT_PAIRS; p++) begin
      fixed = 0;
      for (int b = 0; b < 2; b++)
        if (decision(llr[2*p+b]) != decision(clamp(model_channel[2*p+b+PARITY_BITS])))
          fixed++;
      ring_fixed[slot][p] = fixed;
    end

    // Bench model against the vector line
    if (model_vector >= 0) begin
      total = 0;
      for (int p = 0; p < OUTPUT_PAIRS; p++) total += ring_fixed[slot][p];
      if (model_clip != vector_clip(model_vector))
        fail($sformatf("vector %0d: CLIP %0d, line has %0d", model_vector, model_clip,
                       vector_clip(model_vector)));
      if (total != vector_corrected(model_vector))
        fail($sformatf("vector %0d: bench model corrects %0d bits, line has %0d", model_vector,
                       total, vector_corrected(model_vector)));
      /*verilator unroll_disable*/
      for (int i = 0; i < INFO_BITS; i++)
        if (ring_llr[slot][i] != vector_output(model_vector, i))
          fail($sformatf("vector %0d bit %0d: bench model %0d, line has %0d", model_vector, i,
                         ring_llr[slot][i], vector_output(model_vector, i)));
    end

    ring_count++;
    words_completed++;
  endfunction

  function automatic void stream_model_step();
    bit taken;

    if (!rst_n) begin
      if (model_open) words_dropped++;
      words_dropped   += ring_count;
      model_open      = 1'b0;
      model_took_last = 1'b0;
      ring_count      = 0;
      return;
    end

    // At 32 units a pair right after a taken one is not taken
    taken = in_valid && !(model_took_last && ACS_UNITS == 32);
    model_took_last = taken;
    if (!taken) return;
    pairs_taken++;

    if (in_start) begin
      if (model_open) words_dropped++;
      model_open   = reg_enable;
      model_pairs  = 0;
      model_clip   = reg_clip;
      model_vector = pending_vector;
      if (reg_enable) words_started++;
    end
    if (!model_open) return;

    model_channel[2*model_pairs]   = int'($signed(in_llr0));
    model_channel[2*model_pairs+1] = int'($signed(in_llr1));
    model_pairs++;
    if (model_pairs == PAIRS) begin
      model_open = 1'b0;
      complete_word(edge_count);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Counter model
  // ---------------------------------------------------------------------------

  // Running sums of the increments by launch edge, the last edge cleared by
  // the core reset, and the write edges of counter clears
  longint sum_codewords    [MAX_EDGES];
  longint sum_corrected    [MAX_EDGES];
  int     last_reset_clear [MAX_EDGES];
  int     clear_codewords  [$];
  int     clear_corrected  [$];

  // A clear reaches the counter at the clk edge after its write edge
  bit [CLEAR_CHOICES-1:0] clear_fits [2] = '{3'b010, 3'b010};

  function automatic longint counter_value(int counter, int edge_number, int delay);
    int     from;
    bit     inclusive;
    longint total;
    from      = last_reset_clear[edge_number];
    inclusive = 1'b0;
    if (counter == 0) begin
      foreach (clear_codewords[i])
        if (clear_codewords[i] + delay <= edge_number && clear_codewords[i] + delay > from) begin
          from      = clear_codewords[i] + delay;
          inclusive = 1'b1;
        end
      total = sum_codewords[edge_number] - sum_codewords[inclusive ? from - 1 : from];
    end else begin
      foreach (clear_corrected[i])
        if (clear_corrected[i] + delay <= edge_number && clear_corrected[i] + delay > from) begin
          from      = clear_corrected[i] + delay;
          inclusive = 1'b1;
        end
      total = sum_corrected[edge_number] - sum_corrected[inclusive ? from - 1 : from];
    end
    return total;
  endfunction

  // A read taken at edge n returns the count left by edge n-1
  function automatic void check_counter_read(int counter, logic [31:0] data, int edge_number);
    bit [CLEAR_CHOICES-1:0] fits;
    fits = '0;
    for (int delay = 0; delay < CLEAR_CHOICES; delay++)
      if (clear_fits[counter][delay]
          && counter_value(counter, edge_number - 1, delay) == longint'(data))
        fits[delay] = 1'b1;
    if (fits == '0)
      fail($sformatf("%s read %0d at edge %0d, expected %0d",
                     counter == 0 ? "CODEWORDS" : "CORRECTED", data, edge_number,
                     counter_value(counter, edge_number - 1, 0)));
    else
      clear_fits[counter] = clear_fits[counter] & fits;
  endfunction

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  bit          aresetn_last = 1'b1;
  int          aclk_count   = 0;

  bit          expect_awready = 1'b0;
  bit          expect_wready  = 1'b0;
  bit          expect_arready = 1'b0;
  bit          expect_bvalid  = 1'b0;
  bit          expect_rvalid  = 1'b0;
  logic [1:0]  expect_bresp   = '0;
  logic [1:0]  expect_rresp   = '0;
  logic [31:0] expect_rdata   = '0;
  bit          outputs_cleared = 1'b1;

  // Read in flight, a counter read being checked on its first cycle
  int          read_counter  = -1;
  int          read_edge     = 0;
  bit          read_fresh    = 1'b0;
  logic [31:0] read_observed = '0;
  int          reads_checked = 0;

  bit          address_held = 1'b0;
  bit          data_held    = 1'b0;
  bit          write_due    = 1'b0;
  logic [7:0]  held_address = '0;
  logic [31:0] held_data    = '0;
  logic [3:0]  held_strobe  = '0;

  // Handshakes at the last aclk edge, for the masters
  bit took_aw = 1'b0;
  bit took_w  = 1'b0;
  bit took_b  = 1'b0;
  bit took_ar = 1'b0;
  bit took_r  = 1'b0;
  bit register_reset_edge = 1'b1;

  function automatic bit mapped(logic [7:0] address);
    return address[7:4] == 4'h0;
  endfunction

  function automatic void write_register(logic [7:0] address, logic [31:0] data,
                                         logic [3:0] strobe, int edge_number);
    case (address[7:2])
      6'd0: if (strobe[0]) reg_enable = data[0];
      6'd1: if (strobe[0]) reg_clip = (data[4:0] == 5'd0) ? 1 : int'(data[4:0]);
      6'd2: clear_codewords.push_back(edge_number);
      6'd3: clear_corrected.push_back(edge_number);
      default: ;
    endcase
  endfunction

  function automatic void read_register(logic [7:0] address, int edge_number);
    read_counter = -1;
    read_fresh   = 1'b1;
    read_edge    = edge_number;
    expect_rresp = mapped(address) ? RESP_OKAY : RESP_SLVERR;
    case (address[7:2])
      6'd0: expect_rdata = {31'd0, reg_enable};
      6'd1: expect_rdata = 32'(reg_clip);
      6'd2: read_counter = 0;
      6'd3: read_counter = 1;
      default: expect_rdata = '0;
    endcase
  endfunction

  function automatic void register_model_step();
    bit hold;

    hold    = !rst_now || !rst_last || !rst_before;
    took_aw = 1'b0;
    took_w  = 1'b0;
    took_b  = 1'b0;
    took_ar = 1'b0;
    took_r  = 1'b0;
    aclk_count++;
    register_reset_edge = !aresetn;
    outputs_cleared     = !aresetn || !aresetn_last;

    // CTRL and CLIP follow the registered copy of aresetn
    if (!aresetn_last) begin
      reg_enable = 1'b1;
      reg_clip   = CLIP_RESET;
    end

    if (!aresetn) begin
      // A write due at E' is taken as landing, because only the readies and
      // valids follow the pin. The runs avoid that edge.
      if (write_due && aresetn_last)
        write_register(held_address, held_data, held_strobe, edge_count);
      expect_awready = 1'b0;
      expect_wready  = 1'b0;
      expect_arready = 1'b0;
      expect_bvalid  = 1'b0;
      expect_rvalid  = 1'b0;
      expect_bresp   = '0;
      expect_rresp   = '0;
      expect_rdata   = '0;
      read_fresh     = 1'b0;
      read_counter   = -1;
      address_held   = 1'b0;
      data_held      = 1'b0;
      write_due      = 1'b0;
    end else begin
      took_ar = axi_arvalid && expect_arready;
      took_r  = axi_rready && expect_rvalid;
      took_aw = axi_awvalid && expect_awready;
      took_w  = axi_wvalid && expect_wready;
      took_b  = axi_bready && expect_bvalid;

      if (took_r) expect_rvalid = 1'b0;
      if (took_b) expect_bvalid = 1'b0;

      // A read at the write edge still sees the old value
      if (took_ar) begin
        read_register(axi_araddr, edge_count);
        expect_rvalid = 1'b1;
      end

      if (write_due) begin
        write_register(held_address, held_data, held_strobe, edge_count);
        expect_bvalid = 1'b1;
        expect_bresp  = mapped(held_address) ? RESP_OKAY : RESP_SLVERR;
        address_held  = 1'b0;
        data_held     = 1'b0;
        write_due     = 1'b0;
      end

      if (took_aw) begin
        address_held = 1'b1;
        held_address = axi_awaddr;
      end
      if (took_w) begin
        data_held   = 1'b1;
        held_data   = axi_wdata;
        held_strobe = axi_wstrb;
      end
      if (address_held && data_held) write_due = 1'b1;

      expect_arready = !hold && !expect_rvalid;
      expect_awready = !hold && !address_held && !expect_bvalid;
      expect_wready  = !hold && !data_held && !expect_bvalid;
    end

    aresetn_last = aresetn;
  endfunction

  // ---------------------------------------------------------------------------
  // Model updates at each clk edge
  // ---------------------------------------------------------------------------

  initial begin
    sum_codewords[0]    = 0;
    sum_corrected[0]    = 0;
    last_reset_clear[0] = 0;
  end

  always @(posedge clk) begin
    rst_before = rst_last;
    rst_last   = rst_now;
    rst_now    = rst_n;
    last_reset_clear[edge_count] = !rst_last ? edge_count : last_reset_clear[edge_count-1];
    stream_model_step();
    if (edge_count % 2 == 1) register_model_step();
    if (edge_count >= watchdog_edges) fail("watchdog expired");
  end

  // ---------------------------------------------------------------------------
  // Checks after each clk edge
  // ---------------------------------------------------------------------------

  int first_output_edge = -1;
  int last_output_edge  = -1;
  int output_spacing    = 0;
  int words_timed       = 0;
  int max_latency       = 0;
  bit check_spacing     = 1'b0;

  function automatic void check_stream();
    int n;
    int p;
    int slot;
    int llr0;
    int llr1;
    int latency;
    int codeword_increment;
    int corrected_increment;

    n    = edge_count;
    p    = -1;
    slot = ring_head;
    codeword_increment  = 0;
    corrected_increment = 0;

    if (ring_count > 0) begin
      p = n - (ring_edge[slot] + LAUNCH_DELAY);
      if (p >= OUTPUT_PAIRS) fail("decoded word never sent");
      if (p < 0 || p >= OUTPUT_PAIRS) p = -1;
    end

    if (p >= 0) begin
      llr0 = ring_llr[slot][2*p];
      llr1 = ring_llr[slot][2*p+1];
      if (out_valid !== 1'b1 || out_start !== (p == 0) || out_llr0 !== 6'(llr0)
          || out_llr1 !== 6'(llr1))
        fail($sformatf("word %0d pair %0d: out %b %b %0d %0d, expected 1 %b %0d %0d",
                       ring_number[slot], p, out_valid, out_start, $signed(out_llr0),
                       $signed(out_llr1), p == 0, llr0, llr1));
      if (ring_vector[slot] >= 0
          && (out_llr0 !== 6'(vector_output(ring_vector[slot], 2*p))
              || out_llr1 !== 6'(vector_output(ring_vector[slot], 2*p+1))))
        fail($sformatf("vector %0d pair %0d: out %0d %0d, line has %0d %0d", ring_vector[slot], p,
                       $signed(out_llr0), $signed(out_llr1),
                       vector_output(ring_vector[slot], 2*p),
                       vector_output(ring_vector[slot], 2*p+1)));
      pairs_checked++;
      corrected_increment = ring_fixed[slot][p];

      if (p == 0) begin
        latency = n + 1 - ring_edge[slot];
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d", latency));
        if (last_output_edge >= 0) begin
          if (check_spacing && n - last_output_edge != WORD_CYCLES)
            fail($sformatf("output spacing %0d", n - last_output_edge));
        end else begin
          first_output_edge = n;
        end
        last_output_edge = n;
        words_timed++;
      end

      if (p == OUTPUT_PAIRS - 1) begin
        codeword_increment = 1;
        words_sent++;
        ring_head = (ring_head + 1) % RING_SIZE;
        ring_count--;
      end
    end else if (out_valid !== 1'b0 || out_start !== 1'b0) begin
      fail($sformatf("out_valid %b out_start %b with no pair due", out_valid, out_start));
    end

    sum_codewords[n] = sum_codewords[n-1] + codeword_increment;
    sum_corrected[n] = sum_corrected[n-1] + corrected_increment;
  endfunction

  function automatic void check_registers();
    if (axi_awready !== expect_awready || axi_wready !== expect_wready
        || axi_arready !== expect_arready)
      fail($sformatf("readies aw %b w %b ar %b, expected %b %b %b", axi_awready, axi_wready,
                     axi_arready, expect_awready, expect_wready, expect_arready));
    if (axi_bvalid !== expect_bvalid || axi_rvalid !== expect_rvalid)
      fail($sformatf("bvalid %b rvalid %b, expected %b %b", axi_bvalid, axi_rvalid,
                     expect_bvalid, expect_rvalid));
    if ((expect_bvalid || outputs_cleared) && axi_bresp !== expect_bresp)
      fail($sformatf("bresp %0d, expected %0d", axi_bresp, expect_bresp));
    if ((expect_rvalid || outputs_cleared) && axi_rresp !== expect_rresp)
      fail($sformatf("rresp %0d, expected %0d", axi_rresp, expect_rresp));

    if (outputs_cleared && axi_rdata !== '0)
      fail($sformatf("rdata %h in register reset", axi_rdata));

    if (expect_rvalid) begin
      if (read_counter < 0) begin
        if (axi_rdata !== expect_rdata)
          fail($sformatf("rdata %h, expected %h", axi_rdata, expect_rdata));
      end else if (read_fresh) begin
        if ($isunknown(axi_rdata)) fail("rdata unknown");
        check_counter_read(read_counter, axi_rdata, read_edge);
        read_observed = axi_rdata;
      end else if (axi_rdata !== read_observed) begin
        fail("rdata changed while rvalid");
      end
      if (read_fresh) reads_checked++;
      read_fresh = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    check_stream();
    check_registers();
  end

  // ---------------------------------------------------------------------------
  // Stream driver
  // ---------------------------------------------------------------------------

  int last_offer_edge   = 0;
  bit background_stream = 1'b0;
  bit stream_busy       = 1'b0;

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_edge(int edge_number);
    while (edge_count < edge_number) @(negedge clk);
  endtask

  task automatic stream_idle(int cycles);
    repeat (cycles) begin
      in_valid = 1'b0;
      in_start = 1'($urandom);
      in_llr0  = 4'($urandom);
      in_llr1  = 4'($urandom);
      @(negedge clk);
    end
  endtask

  task automatic stream_pair(bit start, int llr0, int llr1);
    in_valid = 1'b1;
    in_start = start;
    in_llr0  = 4'(llr0);
    in_llr1  = 4'(llr1);
    last_offer_edge = edge_count + 1;
    @(negedge clk);
  endtask

  task automatic send_word(input codeword_t channel, input int spacing);
    for (int k = 0; k < PAIRS; k++) begin
      stream_pair(k == 0, channel[2*k], channel[2*k+1]);
      stream_idle(spacing - 1);
    end
  endtask

  // Pair spacing drawn per pair, mostly the minimum
  task automatic send_word_loose(input codeword_t channel);
    for (int k = 0; k < PAIRS; k++) begin
      stream_pair(k == 0, channel[2*k], channel[2*k+1]);
      stream_idle(($urandom_range(0, 3) == 0) ? $urandom_range(PAIR_SPACING, PAIR_SPACING + 2)
                                              : PAIR_SPACING - 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Channel words
  // ---------------------------------------------------------------------------

  function automatic real gauss();
    real total;
    total = 0.0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) total += real'($urandom) / 4294967296.0;
    return total - 6.0;
  endfunction

  function automatic int quantize(real value);
    int level;
    level = int'(value);
    if (level > 7) level = 7;
    if (level < -8) level = -8;
    return level;
  endfunction

  function automatic logic [CODE_BITS-1:0] random_codeword();
    logic [63:0] info;
    info = {$urandom, $urandom};
    return encode(info[INFO_BITS-1:0]);
  endfunction

  function automatic void noisy_word(output codeword_t channel, input real amplitude,
                                     input real sigma);
    logic [CODE_BITS-1:0] bits;
    bits = random_codeword();
    /*verilator unroll_disable*/
    for (int j = 0; j < CODE_BITS; j++)
      channel[j] = quantize((bits[j] ? -amplitude : amplitude) + sigma * gauss());
  endfunction

  function automatic void fill_word(output codeword_t channel, input int value);
    /*verilator unroll_disable*/
    for (int j = 0; j < CODE_BITS; j++) channel[j] = value;
  endfunction

  function automatic void uniform_word(output codeword_t channel);
    /*verilator unroll_disable*/
    for (int j = 0; j < CODE_BITS; j++) channel[j] = int'($urandom_range(0, 15)) - 8;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite masters
  // ---------------------------------------------------------------------------

  bit write_busy = 1'b0;
  bit read_busy  = 1'b0;

  task automatic wait_aclk();
    int count;
    count = aclk_count;
    do @(negedge clk); while (aclk_count == count);
  endtask

  // A request not yet taken is held through a register reset. One already
  // partly taken is dropped by the slave, so the master gives it up. Ready
  // outputs of the master toggle at random while no response is due.
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                           int address_delay, int data_delay, int response_delay);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done    = 1'b0;
    write_busy   = 1'b1;
    forever begin
      axi_awvalid = !address_done && address_delay <= 0;
      axi_awaddr  = axi_awvalid ? address : 8'($urandom);
      axi_wvalid  = !data_done && data_delay <= 0;
      axi_wdata   = axi_wvalid ? data : $urandom;
      axi_wstrb   = axi_wvalid ? strobe : 4'($urandom);
      axi_bready  = (address_done && data_done) ? response_delay <= 0 : 1'($urandom);
      wait_aclk();
      if (took_b) break;
      if (register_reset_edge && (address_done || data_done)) break;
      if (took_aw) address_done = 1'b1;
      if (took_w) data_done = 1'b1;
      address_delay--;
      data_delay--;
      if (address_done && data_done) response_delay--;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    write_busy  = 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address, int address_delay, int response_delay);
    bit address_done;
    address_done = 1'b0;
    read_busy    = 1'b1;
    forever begin
      axi_arvalid = !address_done && address_delay <= 0;
      axi_araddr  = axi_arvalid ? address : 8'($urandom);
      axi_rready  = address_done ? response_delay <= 0 : 1'($urandom);
      wait_aclk();
      if (took_r) break;
      if (register_reset_edge && address_done) break;
      if (took_ar) address_done = 1'b1;
      address_delay--;
      if (address_done) response_delay--;
    end
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    read_busy   = 1'b0;
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    axi_write(address, data, 4'hF, 0, 0, 0);
  endtask

  task automatic read_reg(logic [7:0] address);
    axi_read(address, 0, 0);
  endtask

  // Background traffic
  bit background_reads = 1'b0;

  function automatic logic [7:0] random_register();
    return 8'($urandom_range(0, 3) * 4);
  endfunction

  task automatic read_loop();
    while (background_reads)
      axi_read(random_register(), $urandom_range(0, 2), $urandom_range(0, 2));
  endtask

  // ---------------------------------------------------------------------------
  // Run steps
  // ---------------------------------------------------------------------------

  task automatic drain();
    while (stream_busy) @(negedge clk);
    stream_idle(1);
    while (ring_count > 0 || read_busy || write_busy) @(negedge clk);
    wait_cycles(8);
  endtask

  task automatic quiet_counter_check();
    drain();
    read_reg(ADDR_CODEWORDS);
    read_reg(ADDR_CORRECTED);
  endtask

  task automatic finish_run();
    background_reads = 1'b0;
    quiet_counter_check();
    read_reg(ADDR_CTRL);
    read_reg(ADDR_CLIP);
    wait_cycles(4);
    if (pairs_checked < min_pairs)
      fail($sformatf("only %0d output pairs checked, %0d needed", pairs_checked, min_pairs));
    if (reads_checked < min_reads)
      fail($sformatf("only %0d register reads checked, %0d needed", reads_checked, min_reads));
    $display("edges %0d, words started %0d completed %0d sent %0d dropped %0d", edge_count,
             words_started, words_completed, words_sent, words_dropped);
    $display("pairs taken %0d checked %0d, register reads checked %0d", pairs_taken,
             pairs_checked, reads_checked);
    $display("clear delays still possible (bit d): CODEWORDS %b, CORRECTED %b", clear_fits[0],
             clear_fits[1]);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    codeword_t channel;
    int        words;
    words            = 24;
    min_pairs        = words * OUTPUT_PAIRS;
    check_spacing    = 1'b1;
    background_reads = 1'b1;
    fork
      read_loop();
    join_none
    for (int w = 0; w < words; w++) begin
      noisy_word(channel, 3.0, 1.2);
      send_word(channel, PAIR_SPACING);
    end
    background_reads = 1'b0;
    drain();
    if (words_timed != words) begin
      fail($sformatf("%0d of %0d words timed", words_timed, words));
      return;
    end
    output_spacing = (last_output_edge - first_output_edge) / (words_timed - 1);
    $display("FIGURE codeword_cycles %0d", output_spacing);
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Noise levels
  // ---------------------------------------------------------------------------

  task automatic test_noise();
    codeword_t channel;
    real       sigma [5];
    sigma = '{0.5, 1.0, 1.6, 2.3, 3.2};
    min_pairs = 25 * OUTPUT_PAIRS;
    background_reads = 1'b1;
    fork
      read_loop();
    join_none
    for (int level = 0; level < 5; level++) begin
      if (level > 0) write_reg(ADDR_CLIP, $urandom_range(2, 31));
      for (int w = 0; w < 6; w++) begin
        noisy_word(channel, 3.0, sigma[level]);
        send_word_loose(channel);
        stream_idle($urandom_range(1, 12));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clamped inputs, ties and the trellis ends
  // ---------------------------------------------------------------------------

  task automatic test_directed();
    codeword_t            channel;
    logic [CODE_BITS-1:0] bits;
    min_pairs = 28 * OUTPUT_PAIRS;

    // All-zero word, strong and at the limits
    fill_word(channel, 7);
    send_word(channel, PAIR_SPACING);
    fill_word(channel, 3);
    send_word(channel, PAIR_SPACING);

    // Information bit 55 must come out at +4 with bit 61 at -2
    channel[61] = -2;
    send_word(channel, PAIR_SPACING);
    channel[60] = -1;
    channel[57] = -3;
    send_word(channel, PAIR_SPACING);

    // Ties and clamps
    fill_word(channel, 0);
    send_word(channel, PAIR_SPACING);
    fill_word(channel, -8);
    send_word(channel, PAIR_SPACING);
    /*verilator unroll_disable*/
    for (int j = 0; j < CODE_BITS; j++) channel[j] = (j % 3 == 0) ? -8 : -7;
    send_word(channel, PAIR_SPACING);
    write_reg(ADDR_CLIP, 7);
    for (int w = 0; w < 4; w++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < CODE_BITS; j++) begin
        case ($urandom_range(0, 3))
          0: channel[j] = -8;
          1: channel[j] = 0;
          2: channel[j] = 7;
          default: channel[j] = int'($urandom_range(0, 2)) - 1;
        endcase
      end
      send_word(channel, PAIR_SPACING);
    end
    write_reg(ADDR_CLIP, 1);
    for (int w = 0; w < 2; w++) begin
      uniform_word(channel);
      send_word(channel, PAIR_SPACING);
    end
    write_reg(ADDR_CLIP, CLIP_RESET);

    // Random words, weak at the trellis end
    for (int w = 0; w < 12; w++) begin
      bits = random_codeword();
      /*verilator unroll_disable*/
      for (int j = 0; j < CODE_BITS; j++) begin
        if (j >= 52) channel[j] = quantize((bits[j] ? -1.0 : 1.0) + 2.5 * gauss());
        else channel[j] = quantize((bits[j] ? -4.0 : 4.0) + 1.0 * gauss());
      end
      send_word(channel, PAIR_SPACING);
    end

    // Uniform inputs
    for (int w = 0; w < 4; w++) begin
      uniform_word(channel);
      send_word_loose(channel);
    end
    drain();

    // Reference model vectors
    $readmemh("tests/cases/decode_vectors.hex", vectors);
    while (vector_count < VECTOR_LIMIT && vector_clip(vector_count) != 0) vector_count++;
    if (vector_count == 0) fail("no decode vectors read");
    min_pairs += vector_count * OUTPUT_PAIRS;

    // CORRECTED is cleared ahead of each vector and read once the word is out,
    // so that the count can be held against the line.
    for (int index = 0; index < vector_count; index++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < CODE_BITS; j++) channel[j] = vector_input(index, j);
      write_reg(ADDR_CLIP, vector_clip(index));
      write_reg(ADDR_CORRECTED, 32'h0);
      pending_vector = index;
      send_word(channel, PAIR_SPACING);
      pending_vector = -1;
      drain();
      read_reg(ADDR_CORRECTED);
      if (read_observed !== 32'(vector_corrected(index)))
        fail($sformatf("vector %0d: CORRECTED %0d, line has %0d", index, read_observed,
                       vector_corrected(index)));
    end
    write_reg(ADDR_CLIP, CLIP_RESET);
    $display("decode vectors checked %0d", vector_count);
  endtask

  // ---------------------------------------------------------------------------
  // Input contract
  // ---------------------------------------------------------------------------

  // Starts a word and cuts it after the given number of pairs
  task automatic send_partial(int pairs);
    codeword_t channel;
    noisy_word(channel, 3.0, 1.0);
    for (int k = 0; k < pairs; k++) begin
      stream_pair(k == 0, channel[2*k], channel[2*k+1]);
      stream_idle(PAIR_SPACING - 1);
    end
  endtask

  task automatic test_contract();
    codeword_t channel;
    int        cut [4];
    cut = '{10, 1, 30, 17};
    min_pairs = 14 * OUTPUT_PAIRS;

    // Early start while a complete word runs its backward pass
    for (int i = 0; i < 4; i++) begin
      noisy_word(channel, 3.0, 1.2);
      send_word(channel, PAIR_SPACING);
      if (edge_count + 1 - last_offer_edge > BACKWARD_CYCLES)
        fail("early start falls after the backward pass");
      send_partial(cut[i]);
      noisy_word(channel, 3.0, 1.2);
      send_word(channel, PAIR_SPACING);
    end
    drain();

    // Pairs beyond the 31st
    noisy_word(channel, 3.0, 1.2);
    send_word(channel, PAIR_SPACING);
    for (int i = 0; i < 3; i++) begin
      stream_pair(1'b0, int'($urandom_range(0, 15)) - 8, int'($urandom_range(0, 15)) - 8);
      stream_idle(PAIR_SPACING - 1);
    end
    noisy_word(channel, 3.0, 1.2);
    send_word(channel, PAIR_SPACING);

    // Pairs in consecutive cycles, start flags included. At 32 units the
    // second is not taken, at 64 it is.
    noisy_word(channel, 3.0, 1.2);
    for (int k = 0; k < PAIRS; k++) begin
      stream_pair(k == 0, channel[2*k], channel[2*k+1]);
      if (k % 5 == 2) stream_pair(1'($urandom), int'($urandom_range(0, 15)) - 8, 7);
      if (k % 7 == 3) stream_pair(1'b1, -8, -8);
      stream_idle(PAIR_SPACING - 1);
    end
    noisy_word(channel, 3.0, 1.2);
    for (int k = 0; k < PAIRS; k++) begin
      stream_pair(k == 0, channel[2*k], channel[2*k+1]);
      if (k % 4 == 1) begin
        stream_pair(1'b0, 0, 0);
        stream_pair(1'b0, channel[2*k+2], channel[2*k+3]);
        stream_idle(PAIR_SPACING - 1);
        k++;
      end
      stream_idle(PAIR_SPACING - 1);
    end
    drain();

    // Pairs while disabled and with no word open
    write_reg(ADDR_CTRL, 32'h0);
    noisy_word(channel, 3.0, 1.2);
    send_word(channel, PAIR_SPACING);
    write_reg(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 8; k++) begin
      stream_pair(1'b0, channel[2*k], channel[2*k+1]);
      stream_idle(PAIR_SPACING - 1);
    end
    noisy_word(channel, 3.0, 1.2);
    send_word(channel, PAIR_SPACING);

    // A disabled start drops the open word
    send_partial(12);
    write_reg(ADDR_CTRL, 32'h0);
    send_partial(5);
    write_reg(ADDR_CTRL, 32'h1);
    for (int k = 0; k < 31; k++) begin
      stream_pair(1'b0, 1, 1);
      stream_idle(PAIR_SPACING - 1);
    end
    noisy_word(channel, 3.0, 1.2);
    send_word(channel, PAIR_SPACING);
    drain();

    // Pairs offered during a core reset
    noisy_word(channel, 3.0, 1.2);
    core_reset_begin = edge_count + 21;
    core_reset_end   = edge_count + 25;
    send_word(channel, PAIR_SPACING);
    wait_edge(core_reset_end + 2);
    core_reset_begin = edge_count + 6;
    core_reset_end   = edge_count + 9;
    stream_idle(4);
    while (edge_count + 1 < core_reset_end) stream_pair(1'b1, 3, 3);
    noisy_word(channel, 3.0, 1.2);
    send_word(channel, PAIR_SPACING);
    drain();

    // Random offers at a high rate
    for (int c = 0; c < 1500; c++) begin
      if ($urandom_range(0, 9) < 6)
        stream_pair($urandom_range(0, 49) == 0, int'($urandom_range(0, 15)) - 8,
                    int'($urandom_range(0, 15)) - 8);
      else
        stream_idle(1);
    end
    for (int w = 0; w < 3; w++) begin
      noisy_word(channel, 3.0, 1.2);
      send_word_loose(channel);
    end
  endtask

  // ---------------------------------------------------------------------------
  // CTRL.ENABLE and CLIP changes
  // ---------------------------------------------------------------------------

  // Edge at which a write issued now reaches its register
  function automatic int next_write_edge();
    int take;
    take = edge_count + 1;
    if (take % 2 == 0) take++;
    return take + 2;
  endfunction

  task automatic test_control();
    codeword_t channel;
    int        clip_values [6];
    int        write_edge;
    clip_values = '{1, 2, 5, 12, 30, 31};
    min_pairs   = 20 * OUTPUT_PAIRS;

    // Between words
    foreach (clip_values[i]) begin
      write_reg(ADDR_CLIP, clip_values[i]);
      noisy_word(channel, 3.0, 1.6);
      send_word(channel, PAIR_SPACING);
    end
    write_reg(ADDR_CTRL, 32'h0);
    noisy_word(channel, 3.0, 1.6);
    send_word(channel, PAIR_SPACING);
    write_reg(ADDR_CTRL, 32'h1);
    noisy_word(channel, 3.0, 1.6);
    send_word(channel, PAIR_SPACING);

    // Within words and within the output
    write_reg(ADDR_CLIP, 6);
    noisy_word(channel, 3.0, 1.6);
    fork
      send_word(channel, PAIR_SPACING);
      begin
        wait_cycles(10 * PAIR_SPACING);
        write_reg(ADDR_CLIP, 20);
      end
    join
    noisy_word(channel, 3.0, 1.6);
    fork
      send_word(channel, PAIR_SPACING);
      begin
        wait_cycles(15 * PAIR_SPACING);
        write_reg(ADDR_CTRL, 32'h0);
      end
    join
    noisy_word(channel, 3.0, 1.6);
    fork
      send_word(channel, PAIR_SPACING);
      begin
        wait_cycles(10 * PAIR_SPACING);
        write_reg(ADDR_CTRL, 32'h1);
        wait_cycles(25 * PAIR_SPACING);
        write_reg(ADDR_CLIP, 3);
      end
    join
    noisy_word(channel, 3.0, 1.6);
    send_word(channel, PAIR_SPACING);
    drain();

    // Start edge against the write edge
    for (int offset = -3; offset <= 3; offset++) begin
      write_edge = next_write_edge();
      noisy_word(channel, 3.0, 1.6);
      fork
        write_reg(ADDR_CLIP, 8 + offset);
        begin
          wait_edge(write_edge + offset - 1);
          send_word(channel, PAIR_SPACING);
        end
      join
      write_edge = next_write_edge();
      noisy_word(channel, 3.0, 1.6);
      fork
        write_reg(ADDR_CTRL, 32'h0);
        begin
          wait_edge(write_edge + offset - 1);
          send_word(channel, PAIR_SPACING);
        end
      join
      write_edge = next_write_edge();
      noisy_word(channel, 3.0, 1.6);
      fork
        write_reg(ADDR_CTRL, 32'h1);
        begin
          wait_edge(write_edge + offset - 1);
          send_word(channel, PAIR_SPACING);
        end
      join
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    codeword_t channel;
    codeword_t cut_word;
    int        length;
    int        offset;
    int        reset_edge;
    int        pair_index;
    int        word_start;
    logic [7:0] read_address;
    logic [7:0] write_address;
    min_pairs = 16 * OUTPUT_PAIRS;
    min_reads = 30;

    write_reg(ADDR_CLIP, 9);

    for (int trial = 0; trial < 18; trial++) begin
      length        = (trial < 10) ? 3 : (trial < 15 ? 1 : 2 + trial % 3);
      offset        = (trial < 10) ? trial - 2 : (trial < 15 ? trial - 11 : trial - 14);
      read_address  = (trial % 2 == 0) ? ADDR_CORRECTED : ADDR_CODEWORDS;
      write_address = (trial % 2 == 0) ? ADDR_CODEWORDS : ADDR_CORRECTED;

      // Word A completes, and B is cut by the reset
      noisy_word(channel, 3.0, 1.6);
      send_word(channel, PAIR_SPACING);
      case (trial % 3)
        0: reset_edge = last_offer_edge + 10 * SECTION_CYCLES + trial;
        1: reset_edge = last_offer_edge + LAUNCH_DELAY + 2 + trial;
        default: reset_edge = last_offer_edge + 20 * SECTION_CYCLES + trial;
      endcase
      core_reset_begin = reset_edge;
      core_reset_end   = reset_edge + length;

      noisy_word(cut_word, 3.0, 1.6);
      word_start = edge_count + 1;
      pair_index = 0;
      fork
        begin
          while (edge_count + 1 < core_reset_end) begin
            if (pair_index < PAIRS && (edge_count + 1 - word_start) % PAIR_SPACING == 0) begin
              stream_pair(pair_index == 0, cut_word[2*pair_index], cut_word[2*pair_index+1]);
              pair_index++;
            end else begin
              stream_idle(1);
            end
          end
          if (trial % 4 == 3) begin
            stream_pair(1'b0, 5, 5);
            stream_idle(PAIR_SPACING - 1);
          end
          noisy_word(channel, 3.0, 1.6);
          send_word(channel, PAIR_SPACING);
        end
        begin
          wait_edge(reset_edge + offset - 1);
          fork
            axi_read(read_address, 0, (length == 1) ? 3 : 0);
            axi_write(write_address, $urandom, 4'($urandom), 0, 0, 0);
          join
          if (trial % 3 == 0) read_reg(ADDR_CLIP);
        end
      join
      drain();
      if (trial % 4 == 0) quiet_counter_check();
    end

    // One-cycle pulse during the output, with a request held and a response due
    noisy_word(channel, 3.0, 1.6);
    send_word(channel, PAIR_SPACING);
    reset_edge       = last_offer_edge + LAUNCH_DELAY + 10;
    core_reset_begin = reset_edge;
    core_reset_end   = reset_edge + 1;
    fork
      begin
        wait_edge(reset_edge - 6);
        axi_read(ADDR_CODEWORDS, 0, 5);
      end
      begin
        wait_edge(reset_edge - 2);
        axi_write(ADDR_CLIP, 17, 4'h1, 0, 1, 0);
      end
      begin
        noisy_word(channel, 3.0, 1.6);
        wait_edge(reset_edge);
        send_word(channel, PAIR_SPACING);
      end
    join
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Register reset alone
  // ---------------------------------------------------------------------------


  task automatic stream_loop();
    codeword_t channel;
    stream_busy = 1'b1;
    while (background_stream) begin
      noisy_word(channel, 3.0, 1.6);
      send_word_loose(channel);
      stream_idle($urandom_range(0, 6));
    end
    stream_busy = 1'b0;
  endtask

  task automatic test_register_reset();
    int         length;
    int         offset;
    int         reset_edge;
    logic [7:0] address;
    min_pairs = 12 * OUTPUT_PAIRS;
    min_reads = 20;

    background_stream = 1'b1;
    fork
      stream_loop();
    join_none

    for (int trial = 0; trial < 14; trial++) begin
      length  = (trial < 8) ? 2 : 1;
      offset  = (trial < 8) ? trial - 2 : trial - 10;
      address = (trial % 2 == 0) ? ADDR_CLIP : ADDR_CTRL;

      write_reg(ADDR_CLIP, 5 + trial);
      write_reg(ADDR_CTRL, 32'h1);
      wait_cycles($urandom_range(20, 60));

      // E' on an aclk edge, offsets in aclk cycles
      reset_edge = edge_count + 9;
      if (reset_edge % 2 == 0) reset_edge++;
      register_reset_begin = reset_edge;
      register_reset_end   = reset_edge + 2 * length;
      fork
        begin
          wait_edge(reset_edge + 2 * offset - 1);
          axi_read(address, 0, 0);
        end
        begin
          wait_edge(reset_edge + 2 * offset - 1);
          // The write that would fall due at E' itself is left out
          if (offset != -1) axi_write(address, 32'h0, 4'hF, 0, 0, 0);
        end
      join
      wait_edge(register_reset_end + 1);
      read_reg(ADDR_CLIP);
      read_reg(ADDR_CTRL);
    end

    // One-cycle pulses with a read and then a write response pending
    write_reg(ADDR_CLIP, 4);
    reset_edge = edge_count + 11;
    if (reset_edge % 2 == 0) reset_edge++;
    register_reset_begin = reset_edge;
    register_reset_end   = reset_edge + 2;
    axi_read(ADDR_CLIP, 0, 8);
    read_reg(ADDR_CLIP);
    write_reg(ADDR_CLIP, 4);
    reset_edge = edge_count + 11;
    if (reset_edge % 2 == 0) reset_edge++;
    register_reset_begin = reset_edge;
    register_reset_end   = reset_edge + 2;
    axi_write(ADDR_CLIP, 32'd12, 4'hF, 0, 0, 8);
    read_reg(ADDR_CLIP);
    read_reg(ADDR_CTRL);

    // The random waits above can end the trials before enough codewords have
    // gone in, so the stream runs on until the pair count can be met
    while (words_completed < 12) wait_cycles(1);

    background_stream = 1'b0;
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite
  // ---------------------------------------------------------------------------

  task automatic test_axi();
    codeword_t  channel;
    logic [7:0] unmapped [7];
    int         last_launch;
    logic [7:0] target;
    unmapped  = '{8'h10, 8'h14, 8'h1C, 8'h40, 8'h80, 8'hFC, 8'h13};
    min_pairs = 28 * OUTPUT_PAIRS;
    min_reads = 60;

    // Reset values and address bits 1:0
    read_reg(ADDR_CTRL);
    read_reg(ADDR_CLIP);
    read_reg(ADDR_CODEWORDS);
    read_reg(ADDR_CORRECTED);
    write_reg(8'h07, 32'd13);
    read_reg(8'h05);
    write_reg(8'h02, 32'hFFFF_FFFE);
    read_reg(8'h03);
    write_reg(8'h01, 32'h0000_0003);
    read_reg(8'h00);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom, 4'hF, 0, 0, i % 3);
      axi_read(unmapped[i], 0, i % 2);
    end
    read_reg(ADDR_CTRL);
    read_reg(ADDR_CLIP);

    // Strobes and CLIP values
    axi_write(ADDR_CTRL, 32'h0, 4'hE, 0, 0, 0);
    read_reg(ADDR_CTRL);
    axi_write(ADDR_CLIP, 32'h0, 4'h0, 0, 0, 0);
    read_reg(ADDR_CLIP);
    axi_write(ADDR_CLIP, 32'h0, 4'h1, 0, 0, 0);
    read_reg(ADDR_CLIP);
    axi_write(ADDR_CLIP, 32'hFFFF_FFE3, 4'h1, 0, 0, 0);
    read_reg(ADDR_CLIP);
    axi_write(ADDR_CLIP, 32'h1F, 4'hF, 0, 0, 0);
    read_reg(ADDR_CLIP);

    // Address and data in either order, slow responses
    for (int i = 0; i < 4; i++) begin
      axi_write(ADDR_CLIP, 20 + i, 4'hF, 0, i + 1, i);
      axi_read(ADDR_CLIP, i % 2, i);
      axi_write(ADDR_CLIP, 24 + i, 4'hF, i + 1, 0, 3 - i);
      axi_read(ADDR_CLIP, 0, 3 - i);
    end
    write_reg(ADDR_CLIP, CLIP_RESET);

    // Read against write on one register
    for (int delay = 0; delay < 5; delay++) begin
      fork
        axi_write(ADDR_CLIP, 10 + delay, 4'hF, 0, delay % 2, 0);
        axi_read(ADDR_CLIP, delay, 0);
      join
      fork
        axi_write(ADDR_CTRL, delay % 2, 4'hF, delay % 2, 0, 1);
        axi_read(ADDR_CTRL, delay, 1);
      join
    end
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CLIP, CLIP_RESET);

    // Clear against increment, swept over the last output pair
    for (int pass = 0; pass < 4; pass++) begin
      target = (pass % 2 == 0) ? ADDR_CODEWORDS : ADDR_CORRECTED;
      for (int offset = -4; offset <= 2; offset++) begin
        noisy_word(channel, 3.0, 2.0);
        stream_idle(pass / 2);
        send_word(channel, PAIR_SPACING);
        last_launch = last_offer_edge + LAUNCH_DELAY + OUTPUT_PAIRS - 1;
        wait_edge(last_launch + offset - 4);
        fork
          write_reg(target, 32'h0);
          axi_read(target, offset & 1, 0);
        join
        quiet_counter_check();
      end
    end

    // Clears and reads during the output
    for (int i = 0; i < 6; i++) begin
      noisy_word(channel, 3.0, 2.2);
      send_word(channel, PAIR_SPACING);
      wait_edge(last_offer_edge + LAUNCH_DELAY + 3 * i);
      fork
        axi_write(ADDR_CORRECTED, $urandom, 4'($urandom), i % 3, 0, 0);
        begin
          read_reg(ADDR_CORRECTED);
          read_reg(ADDR_CORRECTED);
        end
      join
    end
    quiet_counter_check();

    // Random traffic beside the stream
    background_stream = 1'b1;
    fork
      stream_loop();
    join_none
    for (int i = 0; i < 40; i++) begin
      fork
        axi_write(random_register() | 8'($urandom_range(0, 1) * 8'h10),
                  ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 31), 4'($urandom),
                  $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2));
        axi_read(random_register(), $urandom_range(0, 2), $urandom_range(0, 2));
      join
      if (i % 10 == 9) write_reg(ADDR_CTRL, 32'h1);
    end
    write_reg(ADDR_CTRL, 32'h1);
    background_stream = 1'b0;
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Random mix of all of the above
  // ---------------------------------------------------------------------------

  task automatic test_stress();
    codeword_t channel;
    int        length;
    min_pairs = 12 * OUTPUT_PAIRS;
    min_reads = 100;
    background_reads = 1'b1;
    fork
      read_loop();
    join_none
    fork
      begin
        for (int w = 0; w < 40; w++) begin
          case ($urandom_range(0, 9))
            0: send_partial($urandom_range(1, 30));
            1: begin
              length = $urandom_range(1, 4);
              core_reset_begin = edge_count + $urandom_range(2, 40);
              core_reset_end   = core_reset_begin + length;
              noisy_word(channel, 3.0, 2.0);
              send_word_loose(channel);
            end
            2: begin
              for (int c = 0; c < 40; c++)
                if ($urandom_range(0, 1) == 0) stream_pair($urandom_range(0, 9) == 0, 2, -3);
                else stream_idle(1);
            end
            3: begin
              uniform_word(channel);
              send_word(channel, PAIR_SPACING);
            end
            default: begin
              noisy_word(channel, 3.0, 0.5 + 0.4 * $urandom_range(0, 6));
              send_word_loose(channel);
            end
          endcase
          stream_idle($urandom_range(0, 10));
        end
      end
      begin
        for (int i = 0; i < 70; i++) begin
          case ($urandom_range(0, 9))
            0: axi_write(ADDR_CTRL, 32'h0, 4'hF, 0, 0, 0);
            1, 2: axi_write(ADDR_CLIP, $urandom_range(0, 31), 4'($urandom | 1), 0, 0, 0);
            3: axi_write(random_register(), $urandom, 4'($urandom), $urandom_range(0, 2),
                         $urandom_range(0, 2), $urandom_range(0, 2));
            4: begin
              wait_cycles($urandom_range(0, 3));
              register_reset_begin = edge_count + 3 + (edge_count % 2);
              register_reset_end   = register_reset_begin + 2 * $urandom_range(1, 3);
              wait_edge(register_reset_end + 1);
            end
            default: axi_write(ADDR_CTRL, 32'h1, 4'h1, 0, 0, 0);
          endcase
          wait_cycles($urandom_range(10, 60));
        end
        axi_write(ADDR_CTRL, 32'h1, 4'h1, 0, 0, 0);
      end
    join
    background_reads = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($urandom(seed));

    if (self_test() != 0) fail("reference model self-test");
    $display("ACS units %0d: pair spacing %0d, codeword %0d cycles, backward idle %0d, latency %0d",
             ACS_UNITS, PAIR_SPACING, WORD_CYCLES, IDLE_CYCLES, LATENCY);

    case (test_name)
      "workload":       watchdog_edges = 4000;
      "noise":          watchdog_edges = 4000;
      "directed":       watchdog_edges = 12000;
      "contract":       watchdog_edges = 8000;
      "control":        watchdog_edges = 6000;
      "core_reset":     watchdog_edges = 9000;
      "register_reset": watchdog_edges = 8000;
      "axi":            watchdog_edges = 10000;
      "stress":         watchdog_edges = 12000;
      default:          fail({"unknown test ", test_name});
    endcase

    wait_edge(register_reset_end + 1);
    stream_idle(2);

    case (test_name)
      "workload":       test_workload();
      "noise":          test_noise();
      "directed":       test_directed();
      "contract":       test_contract();
      "control":        test_control();
      "core_reset":     test_core_reset();
      "register_reset": test_register_reset();
      "axi":            test_axi();
      "stress":         test_stress();
      default:          ;
    endcase

    finish_run();
  end

endmodule
