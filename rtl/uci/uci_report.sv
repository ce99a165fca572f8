module uci_report (
  input  logic              clk,
  input  logic              rst_n,

  // slot events from the demapper
  input  logic              event_claim,
  input  logic              event_complete,
  input  logic              event_drop,
  input  logic              event_half,
  input  logic [15:0]       event_slot,
  input  logic [3:0]        event_reason,
  input  logic [11:0]       event_ack_bytes,
  input  logic [11:0]       event_csi1_bytes,
  input  logic [11:0]       event_candidate_bytes,

  // host link down, every report discarded
  input  logic              flush,

  // buffer read port
  output logic [8:0]        read_address,
  input  logic [1:0][35:0]  read_data,

  // host port
  output logic              report_ready,
  output logic [10:0]       report_length,
  input  logic [10:0]       report_index,
  output logic [7:0]        report_byte,
  input  logic              report_done,
  output logic              report_discard
);

  localparam logic [10:0] HEADER_BYTES = 11'd12;
  localparam int DEPTH = 4;

  // a dropped slot has a drop reason and no soft bits
  typedef struct packed {
    logic        half;
    logic [15:0] slot;
    logic [3:0]  reason;
    logic [10:0] length;
    logic [11:0] ack_bytes;
    logic [11:0] csi1_bytes;
    logic [11:0] candidate_bytes;
  } summary_t;

  // events are registered once more to keep the queue control short, and a report lost to a claim
  // is still withdrawn (report_discard) by the first cycle in which an overwritten byte can reach report_byte
  logic        claim;
  logic        complete;
  logic        claim_half;
  summary_t    arriving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim <= 1'b0;
      complete <= 1'b0;
      claim_half <= 1'b0;
      arriving <= '0;
    end else begin
      claim <= event_claim;
      complete <= event_complete;
      claim_half <= event_half;
      arriving.half <= event_half;
      arriving.slot <= event_slot;
      arriving.reason <= event_drop ? event_reason : 4'd0;
      arriving.length <= HEADER_BYTES + 11'(event_ack_bytes) + 11'(event_csi1_bytes);
      arriving.ack_bytes <= event_ack_bytes;
      arriving.csi1_bytes <= event_csi1_bytes;
      arriving.candidate_bytes <= event_candidate_bytes;
    end
  end

  // reports queue in slot order and the head is offered
  summary_t    queue [DEPTH];
  logic [1:0]  head, tail;
  logic [2:0]  used;
  logic [15:0] gaps;

  // the queue position of the report that holds each buffer half
  logic [1:0]  queued;
  logic [1:0]  position [2];

  wire take = report_done && report_ready;

  // A claimed half takes its queued report with it, and every older report too. While the host
  // link is down every queued report and the one arriving are discarded.
  logic [1:0] offset [2];
  logic [2:0] claimed;
  logic [2:0] removed;
  logic       overflow;
  logic [2:0] lost;

  always_comb begin
    for (int h = 0; h < 2; h++) offset[h] = position[h] - head;
    claimed = (claim && queued[claim_half]) ? 3'(offset[claim_half]) + 3'd1 : 3'd0;
    removed = flush ? used : (take && claimed == 3'd0) ? 3'd1 : claimed;
    overflow = complete && (flush || (used == 3'(DEPTH) && removed == 3'd0));
    lost = removed - 3'(take) + 3'(overflow);
  end

  // the gap count follows a cycle behind the queue, to keep the take out of its adder
  logic [2:0] lost_q;
  logic       take_q;

  wire [2:0]  advance = removed + 3'(overflow);
  wire [16:0] gaps_sum = {1'b0, gaps} + 17'(lost_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      gaps <= '0;
      lost_q <= '0;
      take_q <= 1'b0;
      queued <= '0;
      for (int h = 0; h < 2; h++) position[h] <= '0;
      report_ready <= 1'b0;
      report_discard <= 1'b0;
      for (int i = 0; i < DEPTH; i++) queue[i] <= '0;
    end else begin
      report_discard <= (lost != 3'd0);
      head <= head + 2'(advance);
      used <= used - advance + 3'(complete);
      report_ready <= (used - advance + 3'(complete)) != 3'd0;
      lost_q <= lost;
      take_q <= take;
      if (take_q) gaps <= 16'(lost_q);
      else gaps <= gaps_sum[16] ? 16'hFFFF : gaps_sum[15:0];

      for (int h = 0; h < 2; h++) begin
        if (queued[h] && 3'(offset[h]) < advance) queued[h] <= 1'b0;
      end
      if (complete) begin
        queue[tail] <= arriving;
        tail <= tail + 2'd1;
        if (arriving.reason == 4'd0 && !flush) begin
          queued[arriving.half] <= 1'b1;
          position[arriving.half] <= tail;
        end
      end
    end
  end

  summary_t offered;

  assign offered = queue[head];
  assign report_length = offered.length;

  // header bytes and the soft-bit lane are chosen one cycle ahead of the EBR data
  wire [10:0] soft_index = report_index - HEADER_BYTES;
  wire [7:0]  status = {offered.reason, 2'b00, gaps != 16'd0, offered.reason != 4'd0};

  logic       header_q;
  logic [7:0] header_byte_q;
  logic [2:0] lane_q;

  assign read_address = {offered.half, soft_index[10:3]};

  always_ff @(posedge clk) begin
    header_q <= report_index < HEADER_BYTES;
    lane_q <= soft_index[2:0];
    case (report_index[3:0])
      4'd0:    header_byte_q <= offered.slot[15:8];
      4'd1:    header_byte_q <= offered.slot[7:0];
      4'd2:    header_byte_q <= status;
      4'd4:    header_byte_q <= gaps[15:8];
      4'd5:    header_byte_q <= gaps[7:0];
      4'd6:    header_byte_q <= 8'(offered.ack_bytes >> 8);
      4'd7:    header_byte_q <= offered.ack_bytes[7:0];
      4'd8:    header_byte_q <= 8'(offered.csi1_bytes >> 8);
      4'd9:    header_byte_q <= offered.csi1_bytes[7:0];
      4'd10:   header_byte_q <= 8'(offered.candidate_bytes >> 8);
      4'd11:   header_byte_q <= offered.candidate_bytes[7:0];
      default: header_byte_q <= 8'h00;
    endcase
  end

  // The buffer output is registered before the byte select, because its clock to output is about
  // half a cycle. A byte therefore comes two cycles after its index.
  logic [35:0] group_q;
  logic        header_q2;
  logic [7:0]  header_byte_q2;
  logic [1:0]  lane_q2;

  always_ff @(posedge clk) begin
    group_q <= read_data[lane_q[2]];
    header_q2 <= header_q;
    header_byte_q2 <= header_byte_q;
    lane_q2 <= lane_q[1:0];
  end

  assign report_byte = header_q2 ? header_byte_q2 : group_q[9 * lane_q2 +: 8];

`ifndef SYNTHESIS
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) armed <= 1'b0;
    else armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (armed) begin
      assert (!(event_drop && event_reason == 4'd0)) else $error("uci_report: drop without a reason");
      assert (!(event_complete && 12'(event_ack_bytes) + 12'(event_csi1_bytes) > 12'd1024))
        else $error("uci_report: report of slot %0d beyond 1,024 soft bits", event_slot);
    end
  end
`endif

endmodule
