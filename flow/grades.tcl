# Speed grades

# Each grade closes the same netlist at its own core period. The port budgets keep their share of the
# core period (0.403 at the lanes, 0.498 at the tile DMA and the core scan ports), and each SRAM's power
# estimate scales with the clock rate. Shift mode keeps the budgets of the 1.06 GHz grade in both.
# Margins are in ps, except the slew margin, which is in percent of the limit. The ECO's slew margin is
# 20%: in run r17 the net u_east_wing.fresh_data[50] read 277.4 ps on the detailed route's extraction,
# inside a 10% margin, and 311.9 ps (limit 320) after the ECO's route drew it with 16% more wire
# capacitance (run r19).
set grades {
  1060 {
    name window_buffer
    period_ps 943
    lane_ps 380
    dma_ps 470
    shift_lane_ps 380
    shift_dma_ps 470
    sram_mw 3.5
    global_route_setup_margin_ps 8
    eco_setup_margin_ps 5
    eco_hold_margin_ps 8
    eco_slew_margin_pct 20
    vt_swap_margin_ps 2.0
  }
  1150 {
    name window_buffer_1150
    period_ps 870
    lane_ps 351
    dma_ps 434
    shift_lane_ps 380
    shift_dma_ps 470
    sram_mw 3.8
    global_route_setup_margin_ps 8
    eco_setup_margin_ps 5
    eco_hold_margin_ps 8
    eco_slew_margin_pct 20
    vt_swap_margin_ps 2.0
  }
}
