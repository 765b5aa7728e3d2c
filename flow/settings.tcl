# ----------------------------------------------------------------------------
# settings.tcl
# Layout settings shared by the stages
# ----------------------------------------------------------------------------

# ============================================================================
# Kit
# ============================================================================

set kit_site          asap7sc7p5t
set kit_tap           TAPCELL_ASAP7_75t_L
set kit_tap_distance  25
set kit_latch         DLLx1_ASAP7_75t_L
set ram_masters       {fakeram_256x128 fakeram_256x64}
set port_buffer       BUFx2_ASAP7_75t_L

# ============================================================================
# Layers
# ============================================================================

set signal_layers     {M2 M7}
set clock_layers      {M2 M7}
set power_layers      {M1 M2 M8 M9}
set pin_layer_hor     M4
set pin_layer_ver     M5

# One track in four on M6 and M7 belongs to the core's routing. Tracks are
# counted from the first track of each layer's preferred direction, as laid
# from the die origin, and index mod 4 == 3 is reserved.
set reserved_layers   {M6 M7}
set reserved_period   4
set reserved_phase    3

# ============================================================================
# Threshold voltage
# ============================================================================

# LVT is the base. SLVT serves the clock tree and, in setup repair, the
# repeaters and two-input gates, which together may hold at most 25% of the
# instances. Complex gates and flops in SLVT took placement to 25% alone.
set base_vt_cells     *_ASAP7_75t_L
set repair_vt_cells   *_ASAP7_75t_SL
set repair_vt_kinds   {BUF* INV* NAND2* NOR2* AND2* OR2* XOR2* XNOR2*}
set repair_vt_limit   0.25

# Delay cells serve hold repair alone. As slew buffers on late paths they
# cost setup that hold repair cannot give back.
set delay_cells       HB*

# ============================================================================
# Scan
# ============================================================================

set scan_chains       8
set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_cells        SDFH*
set scan_latches      DLL*
set scan_out_gate     AND2x2_ASAP7_75t_L
set async_ports       {rst_core_n rst_axi_n}
