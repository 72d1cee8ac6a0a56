# Layout settings

# Floorplan
set clock_port clk
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# The core is sized so that the placed base sits at 53% utilization (RTL freeze).
#   placed cells with scan flops, taps and repair    7,957 um2
#   macros, 32 x 6.08 x 11.2                          2,179 um2
#   core of 360 rows, 97.20 x 196.56 um              19,106 um2
#   placed utilization, (7,957 + 2,179) / 19,106      53.1%
# The 368 rows of the first trial placed at 50.8%. The die is exactly 2:1
# (198.72 x 99.36 um, 19,745 um2) with a 1.08 um margin.
set core_rows 360
set core_margin 1.08

# Macros
set macro_master fakeram_32x46
set macro_fields {syllable0 syllable1 syllable2 template}
set macro_banks 8

# Each field holds its eight banks in two rows of four, so that its bank mux stays
# below it. Banks 0 to 3 form the north row. Fields abut back to back, because the
# core is too narrow for a cell channel between them.
set macro_columns 4
set macro_pin_channel 10.8
set macro_field_gap 0.0
set macro_block_top 15.12
set macro_halo 1.08
set narrow_channel 5.4

# Pins
# The issue ports stand in order by bit (bit k of m0 to b2 together), because with
# each port's pins together every lane bus crossed the whole south edge and the
# crossbar band overflowed at the first global route. Set port to go back.
set issue_pin_order bit
set pin_corner_keepout 2.0
set pin_vertical_layers {M5 M7}
set pin_horizontal_layers {M4 M6}
set load_return_band 21.6
set scan_pin_span 10.0
set fill_control_span 16.0

# Power grid
# M7 straps stand at every M5 strap, because with a 21.6 um pitch the current ran
# along M6 to the next M7 strap and the macros read 5.7% of drop
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 5.4 offset 2.7}
set m8_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.7}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.54}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement
set place_density 0.60
set scan_chains 16

# Spare cells (plan, Spare cells). Groups stand on a grid of about 20 um over the
# standard-cell area, with four groups a thread beside the A-type eligibility logic
# (one for each position that a change there takes) and two beside the configuration
# unit. The lane groups' gates are SLVT, because the dispersal loop is the worst path
# class. The class bits of syllables 0 to 2 are bits 123 to 131 of a window entry,
# and the eligibility logic lies within four levels of logic after them.
set spare_pitch 20.0
set spare_tie TIELOx1
set spare_tie_pin L
set spare_kinds {
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  inv INVx1 2
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  buf BUFx2 1
  delay HB1xp67 1
  flop SDFHx1 1
}
set spare_threads 4
set spare_thread_groups 4
set spare_logic_depth 4
set spare_config_groups 2
set spare_class_bits {123 131}

# Every port register stands within 20 um of its pin (plan, Port registers). A register
# that global placement left farther than 15 um is placed 1 um inside the core at its
# pin, which leaves 5 um for legalization and repair. The exempt ports have no register
# beside the pin by design.
set port_register_bound 20.0
set port_register_move 15.0
set port_register_depth 1.0
set port_register_exempt {clk scan_en scan_in* scan_out* iss_*_ready load_return_in* load_return_out*}

# The two load-return stages stand at one and two thirds of the width, in the band.
# Each region is as wide as the band is tall: at 14.04 um, with the port registers
# beside their pins, two gcells at the west region's east edge stayed one track over
# after repair, and 21.6 um halved the band's overflow ahead of repair.
set load_return_stages {u_load_return.stage_west* u_load_return.stage_east*}
set load_return_region_width 21.6

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set grt_layer_adjustment {}
set skip_fanout 1000
set crossbar_band 40.0
