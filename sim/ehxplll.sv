`timescale 1ps/1ps

// The model follows its reference with ideal feedback. Each output runs on a
// VCO timeline that is re-anchored on every phase detector edge, so the
// outputs track a drifting reference without building up an error. Output X
// rises at VCO cycles (CPHASE + FPHASE/8) - (CPHASE + FPHASE/8 of the feedback
// output) + m * DIV, so the feedback output is in phase with the reference.
// LOCK rises after 32 stable phase detector periods (+pll_lock_cycles sets
// another count) and falls when the reference stops, and the outputs are held
// low while it is low. Dynamic phase shift and CLKFB are not modelled.
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // output table, index 0 to 3 for CLKOP, CLKOS, CLKOS2, CLKOS3
    function automatic int divider(input int index);
        case (index)
            0: return CLKOP_DIV;
            1: return CLKOS_DIV;
            2: return CLKOS2_DIV;
            default: return CLKOS3_DIV;
        endcase
    endfunction

    function automatic real phase(input int index);
        case (index)
            0: return real'(CLKOP_CPHASE) + real'(CLKOP_FPHASE) / 8.0;
            1: return real'(CLKOS_CPHASE) + real'(CLKOS_FPHASE) / 8.0;
            2: return real'(CLKOS2_CPHASE) + real'(CLKOS2_FPHASE) / 8.0;
            default: return real'(CLKOS3_CPHASE) + real'(CLKOS3_FPHASE) / 8.0;
        endcase
    endfunction

    localparam int FEEDBACK =
        (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
    localparam int FEEDBACK_DIV =
        (FEEDBACK == 1) ? CLKOS_DIV : (FEEDBACK == 2) ? CLKOS2_DIV : (FEEDBACK == 3) ? CLKOS3_DIV : CLKOP_DIV;
    localparam real VCO_PER_PFD = real'(CLKFB_DIV * FEEDBACK_DIV);

    int unsigned lock_cycles = 32;

    initial begin
        void'($value$plusargs("pll_lock_cycles=%d", lock_cycles));
        if (DPHASE_SOURCE == "ENABLED")
            $fatal(1, "EHXPLLL %m: dynamic phase shift is not modelled");
        if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" ||
            OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
            $fatal(1, "EHXPLLL %m: output divider muxes other than DIVx are not modelled");
        if (FEEDBK_PATH == "USERCLOCK")
            $warning("EHXPLLL %m: USERCLOCK feedback is modelled as CLKOP feedback");
    end

    wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    // reference tracking on phase detector edges
    realtime     pfd_at = 0;
    real         pfd_vco_count = 0.0;
    real         vco_ps = 0.0;
    realtime     last_period = 0;
    int unsigned reference_count = 0;
    int unsigned stable_count = 0;
    logic        locked;
    realtime     reference_at = 0;

    // set in an initial block, not in the declaration, so that LOCK makes an
    // event at time zero and a four-state run sees the resets behind it asserted
    initial locked = 1'b0;

    always @(posedge CLKI or posedge held) begin
        if (held) begin
            locked = 1'b0;
            stable_count = 0;
            reference_count = 0;
            pfd_at = 0;
        end else begin
            reference_at = $realtime;
            reference_count = reference_count + 1;
            if (reference_count >= CLKI_DIV) begin
                realtime period;

                reference_count = 0;
                if (pfd_at > 0) begin
                    period = $realtime - pfd_at;
                    if (last_period > 0 && period > 0.999 * last_period && period < 1.001 * last_period) begin
                        if (stable_count < lock_cycles)
                            stable_count = stable_count + 1;
                    end else begin
                        stable_count = 0;
                        locked = 1'b0;
                    end
                    last_period = period;
                    vco_ps = period / VCO_PER_PFD;
                    pfd_vco_count = pfd_vco_count + VCO_PER_PFD;
                end
                pfd_at = $realtime;
                if (stable_count >= lock_cycles)
                    locked = 1'b1;
            end
        end
    end

    // loss of reference
    always begin
        #(100_000);
        if (locked && $realtime - reference_at > 3 * CLKI_DIV * last_period) begin
            locked = 1'b0;
            stable_count = 0;
            pfd_at = 0;
        end
    end

    // output generators
    logic [3:0] out_clk = 4'h0;

    task automatic run_output(input int index);
        real offset;
        real edge_count;
        real now_count;
        real wait_ps;

        offset = phase(index) - phase(FEEDBACK);
        forever begin
            out_clk[index] = 1'b0;
            wait (locked);

            // first rising edge after lock
            now_count = pfd_vco_count + ($realtime - pfd_at) / vco_ps;
            edge_count = offset + real'(divider(index)) * $ceil((now_count - offset) / real'(divider(index)));

            while (locked) begin
                wait_ps = pfd_at + (edge_count - pfd_vco_count) * vco_ps - $realtime;
                if (wait_ps > 0.5)
                    #(wait_ps);
                if (locked)
                    out_clk[index] = ~out_clk[index];
                edge_count = edge_count + real'(divider(index)) / 2.0;
            end
        end
    endtask

    initial if (CLKOP_ENABLE == "ENABLED") run_output(0);
    initial if (CLKOS_ENABLE == "ENABLED") run_output(1);
    initial if (CLKOS2_ENABLE == "ENABLED") run_output(2);
    initial if (CLKOS3_ENABLE == "ENABLED") run_output(3);

    assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = out_clk;
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = out_clk[FEEDBACK];

endmodule
