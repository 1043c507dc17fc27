# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# a macro's views come from the platform where it has them, else from the kit's SRAM folder
proc macro_view {master kind corner} {
    set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_$corner.lib"}]
    foreach folder [list $::platform_dir $::sram_dir] {
        if {[file exists $folder/$kind/$name]} { return $folder/$kind/$name }
    }
    error "no $kind view of $master for $corner"
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
set macro_lefs [lmap master $macro_masters { macro_view $master lef "" }]

# the sram kit has no fast view at -40 C; the -55 C one stands in for it
set corners {
    slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    typ {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
    fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
proc corner_libs {corner} {
    set names [dict get $::corners $corner]
    set libs [list \
        $::platform_dir/lib/sg13g2_stdcell_[dict get $names stdcell].lib \
        $::platform_dir/lib/sg13g2_io_[dict get $names io].lib]
    foreach master $::macro_masters { lappend libs [macro_view $master lib [dict get $names sram]] }
    return $libs
}

set site CoreSite

# supply pins of cells, pads and macros, and the net of each
set supply_pins {
    VDD VDD vdd VDD VDD! VDD VDDARRAY! VDD iovdd IOVDD
    VSS VSS vss VSS VSS! VSS iovss IOVSS
}
proc connect_supplies {} {
    dict for {pin net} $::supply_pins {
        set kind [expr {[string match *SS $net] ? "-ground" : "-power"}]
        add_global_connection -net $net -pin_pattern "^$pin\$" $kind
    }
    global_connect
}

# floorplan
# the outline is fixed at the RTL freeze, as the package and the pad ring are: the specification, section
# "Floorplan", derives the core side from the frozen netlist's cell and macro area at the target utilization.
# The floorplan check holds the start of placement to the target within utilization_tolerance points.
set target_utilization 0.52
set utilization_tolerance 1.0
set core_side 2147.04
set die_side 2868
set bond_pad bondpad_70x70
set bond_pad_size 70.0
set pad_pin_layer Metal5
set seal_ring_offset 70.0
set pad_depth 180.0
set core_ring_gap 40.0
set pad_slots 16
set corner_cell sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# slots 1 to 16: south to north on west and east, west to east on north and south
set pad_table {
    west {sym_clk sym_valid sym_sync sym_data[0] sym_data[1] sym_data[2] sym_data[3] sym_data[4]
          sym_data[5] sym_data[6] sym_data[7] sym_data[8] sym_data[9] VDD VSS IOVDD}
    east {VSS VDD IOVSS IOVDD llr_clk llr_valid llr_data[0] llr_data[1]
          llr_data[2] llr_data[3] llr_data[4] llr_data[5] llr_data[6] llr_data[7] llr_data[8] llr_data[9]}
    north {IOVSS VDD clk rst_n IOVDD VSS spi_sck spi_csn
           IOVSS spi_mosi spi_miso VDD irq VSS IOVDD IOVSS}
    south {IOVDD test_mode scan_en VDD scan_in[0] scan_in[1] IOVSS scan_in[2]
           scan_in[3] IOVDD VSS scan_out[0] scan_out[1] IOVSS scan_out[2] scan_out[3]}
}
set supply_pads {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# macro rows from north to south: orientation, west macros, east macros (west to east)
set macro_rows {
    {R0 {u_chan} {u_soft0 u_soft1}}
    {MX {u_spec0} {u_spec1}}
    {R0 {u_bank0} {u_bank1}}
    {MX {u_bank2} {u_bank3}}
    {R0 {u_cap0} {u_cap1}}
}
# rows 2 and 3, and rows 4 and 5, stand back to back
set back_to_back {{1 2} {3 4}}
set back_to_back_gap 10.0
set macro_side_gap 10.0
set macro_halo 10.0
set min_channel 40.0
set macro_orientations {R0 MX}

# logic bands below rows 1, 3 and 5, as shares of the height the macros leave
set band_shares {0.40 0.40 0.20}

# the narrowest parts of the spine, up to this factor of its least width, get a soft blockage
set spine_blockage_share 1.25

# power grid
set core_ring_width 5.0
set core_ring_spacing 2.0
set core_ring_offset 4.5
set mesh_width 2.2
set mesh_pitch 75.6
set mesh_offset 13.6
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# macro pins that a mode's case analysis holds
set mode_macro_pins {
    mbist {A_BIST_EN 1 B_BIST_EN 1}
}

# placement
# cells that repair leaves out, as synthesis does
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set placement_density 0.60
set scan_chain_count 4
set scan_balance 0.01
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_gate_pattern u_scan_out_gate*
set sync_first_stage_pattern *.sync_stage*
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# from the clock tree on, every macro's Liberty comes from the kit's SRAM folder: the platform's copy of
# the 1P 256x64 views gives the A_DOUT capacitance limit in farads, which reads as zero in pF
proc timing_libs {corner} {
    set names [dict get $::corners $corner]
    set libs [list \
        $::platform_dir/lib/sg13g2_stdcell_[dict get $names stdcell].lib \
        $::platform_dir/lib/sg13g2_io_[dict get $names io].lib]
    foreach master $::macro_masters { lappend libs $::sram_dir/lib/${master}_[dict get $names sram].lib }
    return $libs
}

# clock tree: the fanout limit of 8 binds the leaves
set cts_cluster_size 8
set timing_corners {slow fast}

# setup repair at placement and from the tree on, to zero slack; hold repair after the tree, with more in
# hand at the macros' inputs, whose hold time is long
set place_setup_repair_options {}
set setup_repair_options {}
set hold_margin 0.05
set macro_hold_margin 0.10

# test modes: more hold in hand, since the later stages repair the functional mode alone; the pad
# reset's removal into the flops that it reaches directly is mended with delay cells
set test_hold_margin 0.15
set removal_margin $test_hold_margin
set removal_delay_cell sg13g2_dlygate4sd3_1
set removal_rounds 8
set reset_pins {RESET_B}
# the scan inputs' hold into their chain heads loses about 0.2 ns from the tree to sign-off (scan_in[2] at
# -0.051 ns in the grade's run 29 and -0.020 ns in release 1.0's run 31, fast corner), so they take the same
# delay cells before the heads against a margin of their own
set port_hold_starts {scan_in*}
set port_hold_margin 0.40

# capacitance kept in hand by the repairs ahead of routing, for the extracted wires
set cap_margin 10

# the forwarded clock's divider stands this far inside the core edge, level with its pad
set forwarded_clock_port llr_clk
set forwarded_clock_divider u_core.u_llr_divider
set divider_pad_gap 20.0

# spare cells: one group in every square of this side, inputs tied low
set spare_pitch 250.0
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_group {
    nand2 sg13g2_nand2_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    nor2 sg13g2_nor2_2
    inv sg13g2_inv_4
    inv sg13g2_inv_4
    buf sg13g2_buf_4
    mux2 sg13g2_mux2_1
    a21oi sg13g2_a21oi_1
    xor2 sg13g2_xor2_1
    flop sg13g2_sdfrbpq_1
}

# antenna cells beside the macros' inputs and the gates that the macros drive
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30

# the GDS keeps its metal fill further from the nets of every setup path within this slack of the
# routed chip, because the fill is left out of the sign-off extraction and costs up to 0.2 ns
set fill_net_slack 0.70
# and of this many of the worst paths to each endpoint
set fill_net_paths 1

# global routing: capacity kept back by layer
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# decap before detailed routing, plain fill cells after it
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set narrow_fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed routing stops after this many seconds, or once the stop file exists
set route_time_limit 5400

# a speed grade's or a derivative's own settings, over the ones above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [info script]] grade$::env(GRADE).tcl]
}
if {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne ""} {
    source [file join [file dirname [info script]] $::env(DERIVATIVE).tcl]
}
