// Clock generator

module castle_pll (
    input  wire clk25,
    output wire sys_clk,
    output wire sdram_forward_clk,
    output wire core_clk,
    output wire tx_clk90,
    output wire locked
);

    // VCO at 750 MHz: 125 MHz is VCO/6 and 83.33 MHz is VCO/9.
    // Zero phase is CPHASE 3 for every output. Steps are one VCO cycle (CPHASE) and an
    // eighth of one (FPHASE), so 90 degrees of a 6-cycle output is 1.5 cycles.
    // The SDRAM clock leads sys_clk by 15 degrees (345 degrees, 5.75 cycles), which
    // balances read capture against command setup. tx_clk90 lags by 82.5 degrees
    // (1.375 cycles), not 90, to centre TXC in the skew window that the PHY accepts.
    parameter FORWARD_CPHASE = 8;
    parameter FORWARD_FPHASE = 6;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "83.3333" *)
    (* FREQUENCY_PIN_CLKOS3 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(FORWARD_CPHASE),
        .CLKOS_FPHASE(FORWARD_FPHASE),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(9),
        .CLKOS2_CPHASE(3),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(6),
        .CLKOS3_CPHASE(4),
        .CLKOS3_FPHASE(3)
    ) pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(clk25),
        .CLKFB(sys_clk),
        .CLKOP(sys_clk),
        .CLKOS(sdram_forward_clk),
        .CLKOS2(core_clk),
        .CLKOS3(tx_clk90),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .LOCK(locked)
    );

endmodule
