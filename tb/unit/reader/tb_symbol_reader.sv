module tb_symbol_reader;

  parameter int H_LATENCY = chan_est_pkg::H_LATENCY;

  localparam int MAX_SLOTS = 16;
  localparam int SLOT_RES = 14 * 768;
  localparam int FIELDS = 61;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  `include "reader_vectors.svh"

  // DUT
  logic         slot_valid;
  logic [15:0]  slot_number;
  logic [3:0]   slot_reason;
  logic         slot_comb;
  logic [13:0]  slot_ptrs_mask;
  logic [5:0]   slot_ptrs_offset;
  logic [1:0]   slot_ptrs_spacing;
  logic [279:0] slot_counts;
  logic         slot_pop;
  logic         ring_rd_en;
  logic [13:0]  ring_rd_addr;
  logic [26:0]  ring_rd_data;
  logic [3:0]   reader_position;
  logic         reader_active;
  logic         est_done;
  logic         est_parity;
  logic         sym_start;
  logic         sym_parity;
  logic [3:0]   sym_index;
  logic         sym_ready;
  logic         sym_is_dmrs;
  logic [15:0]  sym_phi;
  logic         h_req;
  logic [9:0]   h_k;
  logic         h_nearest;
  logic         h_valid;
  logic [17:0]  h_re;
  logic [17:0]  h_im;
  logic [8:0]   ref_m;
  logic [1:0]   ref_bits;
  logic [1:0]   ref_word;
  logic [1:0]   parity_in_use;
  logic         eq_valid;
  logic [23:0]  eq_re;
  logic [2:0]   eq_class;
  logic [9:0]   eq_k;
  logic [3:0]   eq_symbol;
  logic [15:0]  eq_slot;
  logic         eq_symbol_start;
  logic [9:0]   eq_count_n;
  logic [9:0]   eq_count_m;
  logic         eq_symbol_end;
  logic         eq_drop;
  logic [3:0]   eq_reason;
  logic         dl_ready;
  logic [23:0]  eq_noise;
  logic         eq_noise_default;
  logic [11:0]  noise_floor;
  logic [11:0]  noise_default;

  symbol_reader #(.H_LATENCY(H_LATENCY)) dut (.*);

  // slot queue head
  int head;

  always_comb begin
    slot_number = 16'(slot_field[head][0]);
    slot_reason = 4'(slot_field[head][1]);
    slot_comb = 1'(slot_field[head][2]);
    slot_ptrs_mask = 14'(slot_field[head][3]);
    slot_ptrs_offset = 6'(slot_field[head][4]);
    slot_ptrs_spacing = 2'(slot_field[head][5]);
    for (int s = 0; s < 14; s++) begin
      slot_counts[20 * s +: 10] = 10'(count_n(head, s));
      slot_counts[20 * s + 10 +: 10] = 10'(count_m(head, s));
    end
  end

  // ring stand-in, three cycles of read latency
  logic [26:0] ring [16 * 768];
  logic [26:0] ring_stage;
  logic [26:0] ring_out;

  task automatic load_ring(int slot);
    int position;
    for (int s = 0; s < 14; s++) begin
      position = (14 * slot_field[slot][0] + s) % 16;
      for (int k = 0; k < 768; k++) ring[768 * position + k] = ring_file[slot * SLOT_RES + 768 * s + k];
    end
  endtask

  always_ff @(posedge clk) begin
    ring_stage <= ring_rd_en ? ring[ring_rd_addr] : 27'h0;
    ring_out <= ring_stage;
    ring_rd_data <= ring_out;
  end

  // estimator stand-in
  int est_set [2] = '{-1, -1};
  int ready_count;
  int weight_slot;
  int weight_symbol;

  function automatic int dmrs_index(int slot, int symbol);
    int d = 0;
    for (int s = 0; s < symbol; s++) if (slot_field[slot][6][s]) d++;
    return d;
  endfunction

  // sym_ready rises ready_delay cycles after the cycle of sym_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
      ready_count <= -1;
    end else if (sym_start) begin
      sym_ready <= 1'b0;
      ready_count <= ready_delay - 1;
      weight_slot <= est_set[sym_parity];
      weight_symbol <= int'(sym_index);
    end else if (ready_count > 1) begin
      ready_count <= ready_count - 1;
    end else if (ready_count >= 0) begin
      sym_ready <= 1'b1;
      sym_is_dmrs <= slot_field[weight_slot][6][weight_symbol];
      sym_phi <= 16'(slot_field[weight_slot][7 + dmrs_index(weight_slot, weight_symbol)]);
      ready_count <= -1;
    end
  end

  logic [36:0] h_pipe [1:H_LATENCY];

  always_ff @(posedge clk) begin
    automatic int group;
    group = (int'(h_k) + 1 - slot_field[weight_slot][2]) >> 2;
    if (group > 191) group = 191;
    if (!h_req || !rst_n) h_pipe[1] <= '0;
    else if (h_nearest) h_pipe[1] <= {1'b1, hg_file[weight_slot * 14 * 192 + 192 * weight_symbol + group]};
    else h_pipe[1] <= {1'b1, h_file[weight_slot * SLOT_RES + 768 * weight_symbol + int'(h_k)]};
    for (int i = 2; i <= H_LATENCY; i++) h_pipe[i] <= rst_n ? h_pipe[i-1] : '0;
    ref_word <= ref_file[est_set[sym_parity] * 384 + int'(ref_m)];
    ref_bits <= ref_word;
  end

  assign h_valid = h_pipe[H_LATENCY][36];
  assign h_re = h_valid ? h_pipe[H_LATENCY][35:18] : 18'h0;
  assign h_im = h_valid ? h_pipe[H_LATENCY][17:0] : 18'h0;

  task automatic announce(int slot);
    @(posedge clk);
    if (parity_in_use[slot_field[slot][0] % 2]) begin
      $display("tb: ERROR estimates of slot %0d announced into a set in use", slot_field[slot][0]);
      errors++;
    end
    est_done <= 1'b1;
    est_parity <= 1'(slot_field[slot][0] % 2);
    est_set[slot_field[slot][0] % 2] = slot;
    @(posedge clk);
    est_done <= 1'b0;
  endtask

  int restart_slot = 0;

  `include "reader_checker.svh"

  // read side
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (sym_start) begin
        if (head >= slot_count || slot_field[head][1] != 0) fail("symbol read of a dropped slot");
        else if (est_set[sym_parity] != head) fail("symbol read before its estimates were announced");
        if (!parity_in_use[sym_parity]) fail("set in use not marked");
        if (int'(sym_index) < 14) symbol_start_cycle[head][sym_index] <= cycle;
      end
      // the extra pass reads the slot's first PT-RS symbol while the position stays at symbol 0
      if (ring_rd_en && (!reader_active || 4'(int'(ring_rd_addr) / 768) != reader_position
                                           + (dut.extra ? dut.first_ptrs : 4'd0)))
        fail($sformatf("ring read at %0d outside the announced position %0d", ring_rd_addr, reader_position));
    end
  end

  // slot queue and estimate announcements
  int reset_symbol;

  task automatic present(int i);
    automatic int est_mode = i % 3;
    head = i;
    if (slot_field[i][1] == 0) begin
      load_ring(i);
      if (est_mode == 0 && est_set[slot_field[i][0] % 2] != i) announce(i);
    end
    @(posedge clk);
    slot_valid <= 1'b1;
    if (slot_field[i][1] == 0 && est_mode != 0 && est_set[slot_field[i][0] % 2] != i) begin
      fork
        begin
          repeat (est_mode == 1 ? 3 : 150) @(posedge clk);
          announce(i);
        end
      join_none
    end
    // a slot's estimates may also be finished while the slot before it is read
    if (i + 1 < slot_count && slot_field[i + 1][1] == 0 && (i % 4) == 1) begin
      fork
        begin
          wait (dut.symbol == 4'd12);
          announce(i + 1);
        end
      join_none
    end
    do @(posedge clk); while (!slot_pop);
    slot_valid <= 1'b0;
    repeat ($urandom % 4) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/reader/vectors";
    if (!$value$plusargs("ready_delay=%d", ready_delay)) ready_delay = 40;
    if (ready_delay < 2) $fatal(1, "tb: ready_delay below 2");
    if (!$value$plusargs("link_mode=%d", link_mode)) link_mode = 0;
    if (!$value$plusargs("period_limit=%d", period_limit)) period_limit = 904;
    if (!$value$plusargs("first_limit=%d", first_limit)) first_limit = 1004;
    if (!$value$plusargs("reset_symbol=%d", reset_symbol)) reset_symbol = -1;
    errors = 0;
    checked = 0;
    head = 0;
    slot_valid = 1'b0;
    est_done = 1'b0;
    est_parity = 1'b0;
    load_vectors();

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // a reset in the middle of the first slot, with the next slot at the queue head in the first
    // cycle after it ends
    if (reset_symbol >= 0) begin
      fork
        present(0);
      join_none
      wait (int'(dut.symbol) == reset_symbol && dut.h_req && !dut.h_nearest && int'(dut.k) > 300);
      disable fork;
      @(negedge clk);
      rst_n = 1'b0;
      est_done = 1'b0;
      slot_valid = 1'b0;
      restart_slot = 1;
      repeat (3) @(negedge clk);
      head = 1;
      load_ring(1);
      slot_valid = 1'b1;
      rst_n = 1'b1;
    end

    for (int i = restart_slot; i < slot_count; i++) present(i);

    fork
      wait (exp_slot == slot_count);
      repeat (20000) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);
    report();
  end

  // watchdog
  initial begin
    #(64'd8 * 64'd20000 * 64'(MAX_SLOTS));
    $display("tb: ERROR watchdog expired");
    errors++;
    report();
  end

endmodule
