# ----------------------------------------------------------------------------
# pins.tcl : pna_slice port groups on the east edge
# ----------------------------------------------------------------------------

# Groups run from the south end of the east edge to the north end, each beside
# the logic that it feeds: clock, reset and control at the corner, beats next
# to the CORDIC and unwrap, readout and events beside the accumulator store.

set accumulator [lindex [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
set acc_south   [expr {double([[$accumulator getBBox] yMin]) / $dbu}]
set die_top     [expr {double([[$block getDieArea] yMax]) / $dbu}]

pin_group {clk}                                            5.0   15.0
pin_group {rst_n ctl_run ctl_clear}                       15.0   35.0
pin_group {scan_en test_mode scan_in[*] scan_out[*]}      35.0   75.0
pin_group {bin_frame bin_valid bin_tone[*] bin_data[*]}   75.0  345.0
pin_group {nxt_valid nxt_data[*]}                        345.0  605.0
pin_group {evt_frame evt_overflow}                [expr {$acc_south - 40.0}] $acc_south
pin_group {acc_req acc_addr[*] acc_valid acc_data[*]}     $acc_south [expr {$die_top - 10.0}]
