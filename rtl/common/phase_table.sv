`include "pusch_tables.svh"

module phase_table
  import pusch_tables_pkg::SIN;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  // angle bits 4:0 only round the index, through bit 5
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        angle,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               done,
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  // full sine wave in one EBR, read on both ports at once (cosine a quarter turn ahead)
  logic signed [15:0] wave [1024] = SIN;

  logic [9:0] index;
  logic [3:0] phase;
  logic [9:0] cos_index;

  assign cos_index = {index[9:8] + 2'd1, index[7:0]};

  // the EBR output goes straight into registers, done keeps the five-cycle latency
  logic signed [15:0] wave_cos;
  logic signed [15:0] wave_sin;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      wave_cos <= wave[cos_index];
      wave_sin <= wave[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index     <= '0;
      phase     <= '0;
      done      <= 1'b0;
      cos_value <= '0;
      sin_value <= '0;
    end else begin
      phase <= {phase[2:0], start};
      done  <= phase[3];
      if (start) index <= angle[15:6] + {9'd0, angle[5]};
      if (phase[1]) begin
        cos_value <= wave_cos;
        sin_value <= wave_sin;
      end
    end
  end

endmodule
