module frame_ledger #(
  parameter int ADDR_WIDTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  // frames ended by the builder, committed or cut
  input  logic        frame_end,
  input  logic        frame_cut,
  input  logic        frame_uci,
  input  logic [1:0]  frame_carrier,
  input  logic [15:0] frame_gap,

  input  logic        frame_left,
  input  logic        tx_resetting,

  // a carrier's report taken with the lost count it carries
  input  logic        take,
  input  logic [1:0]  take_carrier,
  input  logic [15:0] take_count,

  output logic [15:0] lost_count [4],
  output logic        counting,
  output logic [31:0] report_gaps
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // frames between the builder and the pins, oldest at the head
  (* ram_style = "distributed" *) logic [19:0] entries [DEPTH];
  logic [ADDR_WIDTH:0] tail;
  logic [ADDR_WIDTH:0] tail_seen;
  logic [ADDR_WIDTH:0] head;
  logic [19:0]         head_entry;

  always_ff @(posedge clk) begin
    if (frame_end) entries[tail[ADDR_WIDTH-1:0]] <= {frame_cut, frame_uci, frame_carrier, frame_gap};
    head_entry <= entries[head[ADDR_WIDTH-1:0]];
  end

  wire        head_cut = head_entry[19];
  wire        head_uci = head_entry[18];
  wire [1:0]  head_carrier = head_entry[17:16];
  wire [15:0] head_gap = head_entry[15:0];

  // frames that left, not yet retired
  logic [2:0] left_owed;

  // The count of frames sent lives outside the host_tx reset and reaches the core through two
  // synchronizer stages, so the drain of a reset waits eight cycles for the last frame sent.
  logic       resetting_seen;
  logic [3:0] drain_wait;
  logic       draining;
  logic [ADDR_WIDTH:0] drain_end;

  // the head entry is read through a register, so entries are retired every second cycle
  logic       retire_wait;
  logic       credit_valid;
  logic [1:0] credit_carrier;
  logic [16:0] credit_count;

  // an entry is readable two cycles after it is written
  wire queued = head != tail_seen;
  wire ready = queued && !retire_wait && !credit_valid;
  wire retire_cut = ready && head_cut;
  wire retire_sent = ready && !head_cut && left_owed != 3'd0;
  wire retire_lost = ready && !head_cut && left_owed == 3'd0 && draining && head != drain_end;
  wire retire = retire_cut || retire_sent || retire_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      tail_seen <= '0;
      head <= '0;
      left_owed <= '0;
      resetting_seen <= 1'b0;
      drain_wait <= '0;
      draining <= 1'b0;
      drain_end <= '0;
      retire_wait <= 1'b0;
      report_gaps <= '0;
    end else begin
      if (frame_end) tail <= tail + 1'b1;
      tail_seen <= tail;

      if (frame_left && !retire_sent) left_owed <= left_owed + 3'd1;
      else if (!frame_left && retire_sent) left_owed <= left_owed - 3'd1;

      resetting_seen <= tx_resetting;
      if (tx_resetting && !resetting_seen) drain_wait <= 4'd8;
      else if (drain_wait != 4'd0) drain_wait <= drain_wait - 4'd1;
      if (drain_wait == 4'd1) begin
        draining <= 1'b1;
        drain_end <= tail;
      end else if (draining && head == drain_end) begin
        draining <= 1'b0;
      end

      retire_wait <= retire;
      if (retire) head <= head + 1'b1;
      if (retire_sent && head_uci) report_gaps <= report_gaps + 32'(head_gap);
    end
  end

  // A lost report gives its carrier one plus the gap count it carried. The counts of the four
  // carriers share one adder, which takes an update every second cycle: the count is read into a
  // register with the operand, and the sum is written back in the next cycle. A take waits for the
  // adder and goes before a credit, and no entry is retired until its credit is in.
  logic        take_waiting;
  logic [1:0]  take_carrier_q;
  logic [15:0] take_count_q;
  logic        update_valid;
  logic        update_take;
  logic [1:0]  update_carrier;
  logic [15:0] update_base;
  logic [16:0] update_count;

  wire issue_take = take_waiting && !update_valid;
  wire issue_credit = credit_valid && !take_waiting && !update_valid;
  wire [16:0] update_sum = 17'(update_base) + update_count;

  // no frame starts until the losses of a reset are counted, so the next report carries them
  assign counting = drain_wait != 4'd0 || draining || credit_valid || update_valid;

  always_ff @(posedge clk) begin
    if (take) begin
      take_carrier_q <= take_carrier;
      take_count_q <= take_count;
    end
    if (issue_take || issue_credit) begin
      update_take <= issue_take;
      update_carrier <= issue_take ? take_carrier_q : credit_carrier;
      update_base <= lost_count[issue_take ? take_carrier_q : credit_carrier];
      update_count <= issue_take ? 17'(take_count_q) : credit_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_waiting <= 1'b0;
      update_valid <= 1'b0;
      credit_valid <= 1'b0;
      credit_carrier <= '0;
      credit_count <= '0;
      for (int c = 0; c < 4; c++) lost_count[c] <= '0;
    end else begin
      if (take) take_waiting <= 1'b1;
      else if (issue_take) take_waiting <= 1'b0;
      update_valid <= issue_take || issue_credit;

      if ((retire_cut || retire_lost) && head_uci) begin
        credit_valid <= 1'b1;
        credit_carrier <= head_carrier;
        credit_count <= 17'(head_gap) + 17'd1;
      end else if (issue_credit) begin
        credit_valid <= 1'b0;
      end

      if (update_valid && update_take) lost_count[update_carrier] <= update_base - update_count[15:0];
      else if (update_valid) lost_count[update_carrier] <= update_sum[16] ? 16'hFFFF : update_sum[15:0];
    end
  end

`ifndef SYNTHESIS
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) armed <= 1'b0;
    else armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (armed) begin
      assert (!(frame_end && tail - head == (ADDR_WIDTH+1)'(DEPTH)))
        else $error("frame_ledger: more than %0d frames between the builder and the pins", DEPTH);
      assert (!(frame_left && left_owed == 3'd7)) else $error("frame_ledger: frame sent without an entry");
      assert (!(issue_take && take_count_q > lost_count[take_carrier_q]))
        else $error("frame_ledger: carrier %0d takes more lost reports than it holds", take_carrier_q);
      assert (!(take && take_waiting)) else $error("frame_ledger: a take while another waits");
    end
  end
`endif

endmodule
