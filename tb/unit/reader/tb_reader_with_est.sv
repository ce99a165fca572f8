module tb_reader_with_est;

  localparam int MAX_SLOTS = 16;
  localparam int SLOT_RES = 14 * 768;
  localparam int FIELDS = 61;
  localparam int SYMBOL_CYCLES = 1004;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  `include "reader_vectors.svh"

  // write stream
  logic         wr_valid = 1'b0;
  logic [23:0]  wr_re = '0;
  logic [2:0]   wr_class = '0;
  logic [9:0]   wr_k = '0;
  logic [3:0]   wr_symbol = '0;
  logic         wr_parity = 1'b0;
  logic [1:0]   wr_dmrs_index = '0;
  logic [30:0]  wr_dmrs_state = '0;
  logic         wr_slot_start = 1'b0;
  logic         wr_comb = 1'b0;
  logic         wr_dmrs_boost = 1'b0;
  logic [13:0]  wr_dmrs_mask = '0;
  logic         wr_slot_abort = 1'b0;

  // reader ports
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

  chan_est u_est (.*);

  symbol_reader dut (.*);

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

  // ring, written as the slots arrive and read with three cycles of latency
  logic [26:0] ring [16 * 768];
  logic [26:0] ring_stage;
  logic [26:0] ring_out;

  always_ff @(posedge clk) begin
    ring_stage <= ring_rd_en ? ring[ring_rd_addr] : 27'h0;
    ring_out <= ring_stage;
    ring_rd_data <= ring_out;
  end

  int restart_slot = 0;

  `include "reader_checker.svh"

  // read side
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (sym_start) begin
        if (head >= slot_count || slot_field[head][1] != 0) fail("symbol read of a dropped slot");
        if (!parity_in_use[sym_parity]) fail("set in use not marked");
        if (int'(sym_index) < 14) symbol_start_cycle[head][sym_index] <= cycle;
      end
      // the extra pass reads the slot's first PT-RS symbol while the position stays at symbol 0
      if (ring_rd_en && (!reader_active || 4'(int'(ring_rd_addr) / 768) != reader_position
                                           + (dut.extra ? dut.first_ptrs : 4'd0)))
        fail($sformatf("ring read at %0d outside the announced position %0d", ring_rd_addr, reader_position));
    end
  end

  // slot writer, one symbol every SYMBOL_CYCLES, queueing each slot after its last frame
  int queued = 0;

  task automatic write_slot(int i);
    automatic int slot = slot_field[i][0];
    automatic int mask = slot_field[i][6];
    automatic int d = 0;
    automatic bit has_data = (mask != 0);
    @(negedge clk);
    wr_slot_start = has_data;
    wr_comb = 1'(slot_field[i][2]);
    wr_dmrs_boost = 1'(slot_field[i][60]);
    wr_dmrs_mask = 14'(mask);
    @(negedge clk);
    wr_slot_start = 1'b0;
    for (int s = 0; s < 14; s++) begin
      automatic int position = (14 * slot + s) % 16;
      for (int k = 0; k < 768; k++) begin
        automatic logic [26:0] word = ring_file[i * SLOT_RES + 768 * s + k];
        if (has_data) begin
          if (reader_active && int'(reader_position) == position) fail($sformatf("ring overrun at position %0d", position));
          ring[768 * position + k] = word;
          wr_valid = 1'b1;
          wr_re = word[26:3];
          wr_class = word[2:0];
          wr_k = 10'(k);
          wr_symbol = 4'(s);
          wr_parity = 1'(slot % 2);
          wr_dmrs_index = 2'(d);
          wr_dmrs_state = mask[s] ? 31'(slot_field[i][39 + d]) : 31'd0;
        end
        @(negedge clk);
      end
      wr_valid = 1'b0;
      if (mask[s]) d++;
      // the slot is queued once its last frame has passed its CRC, which can be before the
      // estimator has finished a slot whose last DM-RS is on symbol 13
      if (s == 13) begin
        repeat (4) @(negedge clk);
        queued = i + 1;
        repeat (SYMBOL_CYCLES - 768 - 4) @(negedge clk);
      end else begin
        repeat (SYMBOL_CYCLES - 768 - (s == 0 ? 2 : 0)) @(negedge clk);
      end
    end
  endtask

  // estimates that arrive after their slot was dropped must not let a later slot start early
  int late_announcements = 0;
  int last_drop_parity = -1;
  int last_drop_cycle = 0;

  always_ff @(posedge clk) begin
    if (eq_drop) begin
      last_drop_parity <= int'(eq_slot[0]);
      last_drop_cycle <= cycle;
    end
    if (est_done && int'(est_parity) == last_drop_parity && cycle - last_drop_cycle < 200)
      late_announcements <= late_announcements + 1;
  end

  final $display("tb: %0d estimate announcements after a drop of their slot", late_announcements);

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/reader/vectors";
    if (!$value$plusargs("link_mode=%d", link_mode)) link_mode = 0;
    if (!$value$plusargs("period_limit=%d", period_limit)) period_limit = 904;
    if (!$value$plusargs("first_limit=%d", first_limit)) first_limit = 1004;
    errors = 0;
    checked = 0;
    load_vectors();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    for (int i = 0; i < slot_count; i++) write_slot(i);
  end

  initial begin
    head = 0;
    slot_valid = 1'b0;
    wait (rst_n);
    for (int i = 0; i < slot_count; i++) begin
      wait (queued > i);
      @(posedge clk);
      head = i;
      slot_valid <= 1'b1;
      do @(posedge clk); while (!slot_pop);
      slot_valid <= 1'b0;
      repeat (2) @(posedge clk);
    end
    fork
      wait (exp_slot == slot_count);
      repeat (20000) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);
    report();
  end

  initial begin
    #(64'd8 * 64'd16000 * 64'(MAX_SLOTS + 2));
    $display("tb: ERROR watchdog expired");
    errors++;
    report();
  end

endmodule
