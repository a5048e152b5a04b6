# ==============================================================================
# scd.sdc    Moundridge-SCD constraints, functional and shift modes
# ==============================================================================

# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times the
# functional clocks with scan_en free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "scd.sdc: unknown mode $mode"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Times are in ps and loads in fF, as in the kit's Liberty.
if {$mode eq "shift"} {
    set core_period 10000
    set apb_period  10000
} else {
    set core_period 941
    set apb_period  10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file ships a typical view only, so it carries 10% on top of the
# 5% on-chip variation.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.15 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds the scan muxes and the clock gates' test pins off.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode holds every scan mux on the chain and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

set llr_inputs   [get_ports {llr_in_data[*] llr_in_valid llr_in_sob}]
set dec_outputs  [get_ports {dec_out_data[*] dec_out_valid dec_out_sob}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Chain 15 holds the APB domain, chains 0 to 14 the core domain.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_input    [get_ports {scan_in[15]}]
set apb_scan_output   [get_ports {scan_out[15]}]

if {$mode eq "shift"} {
    set llr_input_delay  4000
    set dec_output_delay 4000
    set scan_input_delay  4000
    set scan_output_delay 4000
} else {
    set llr_input_delay  612
    set dec_output_delay 424
    set scan_input_delay  612
    set scan_output_delay 424
}
set apb_input_delay  4000
set apb_output_delay 4000

# Core interfaces
set_input_delay  {*}$core_outside -max $llr_input_delay   $llr_inputs
set_input_delay  {*}$core_outside -min 0                  $llr_inputs
set_output_delay {*}$core_outside -max $dec_output_delay  $dec_outputs
set_output_delay {*}$core_outside -min 0                  $dec_outputs
set_input_delay  {*}$core_outside -max $scan_input_delay  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                  $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0                  $core_scan_outputs

# APB interfaces
set_input_delay  {*}$apb_outside  -max $apb_input_delay   $apb_inputs
set_input_delay  {*}$apb_outside  -min 0                  $apb_inputs
set_output_delay {*}$apb_outside  -max $apb_output_delay  $apb_outputs
set_output_delay {*}$apb_outside  -min 0                  $apb_outputs
set_input_delay  {*}$apb_outside  -max $scan_input_delay  $apb_scan_input
set_input_delay  {*}$apb_outside  -min 0                  $apb_scan_input
set_output_delay {*}$apb_outside  -max $scan_output_delay $apb_scan_output
set_output_delay {*}$apb_outside  -min 0                  $apb_scan_output

# Both signed-off modes hold scan_en constant. The flow leaves it without a
# delay, because its paths are never timed at the functional clock.
if {$mode ne "flow"} {
    set_input_delay {*}$core_outside -max $scan_input_delay [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its synchroniser.
set reset_inputs [get_ports {core_rst_n apb_presetn}]
# The bound keeps the assertion skew across the clears within one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

unset -nocomplain core_data core_register sync_first
foreach pin [all_registers -clock core_clk -data_pins] {
    set core_data([get_full_name $pin]) 1
}
foreach register [all_registers -clock core_clk -cells] {
    set core_register([get_full_name $register]) 1
}

# The first stage of each synchroniser is the register in a u_*sync* instance
# whose data comes from outside that instance. Reset synchronisers take a
# constant there and start no path.
set sync_to_core {}
set sync_to_apb  {}
foreach register [all_registers -cells] {
    if {![string match "*u_*sync*" [get_full_name $register]]} {
        continue
    }
    set data_pin [get_pins -of_objects $register -filter "direction == input && name == D"]
    if {![llength $data_pin]} {
        continue
    }
    set prefix [regsub {[^./]+$} [get_full_name $register] ""]
    set outside 0
    foreach start [get_fanin -to $data_pin -startpoints_only -only_cells -flat] {
        if {![string match "${prefix}*" [get_full_name $start]]} {
            set outside 1
        }
    }
    if {!$outside} {
        continue
    }
    set sync_first([get_full_name $data_pin]) 1
    if {[info exists core_data([get_full_name $data_pin])]} {
        lappend sync_to_core $data_pin
    } else {
        lappend sync_to_apb $data_pin
    }
}

# Held words are registers of one domain that take data straight from the
# other, while a synchronised handshake keeps that data still.
set held_to_apb {}
foreach pin [all_registers -clock apb_clk -data_pins] {
    if {[info exists sync_first([get_full_name $pin])]} {
        continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat] {
        if {[info exists core_register([get_full_name $start])]} {
            lappend held_to_apb $pin
            break
        }
    }
}
set held_to_core {}
foreach pin [get_fanout -from [all_registers -clock apb_clk -output_pins] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[info exists core_data($name)] && ![info exists sync_first($name)]} {
        lappend held_to_core $pin
    }
}

# Every crossing is bounded to one core period, the shorter clock, from the
# launching clock only. The two clocks are asynchronous, so no crossing has a
# hold check.
if {[llength $sync_to_core]} {
    # Enable and request into their core synchronisers
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $sync_to_core
    # No hold check from the asynchronous APB clock
    set_false_path -hold -from [get_clocks apb_clk] -to $sync_to_core
}
if {[llength $sync_to_apb]} {
    # Acknowledge and core reset state into their APB synchronisers
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_to_apb
    # No hold check from the asynchronous core clock
    set_false_path -hold -from [get_clocks core_clk] -to $sync_to_apb
}
if {[llength $held_to_core]} {
    # Request fields, held while the request is synchronised into the core
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $held_to_core
    # No hold check from the asynchronous APB clock
    set_false_path -hold -from [get_clocks apb_clk] -to $held_to_core
}
if {[llength $held_to_apb]} {
    # Core word, held while the acknowledge is synchronised into the APB domain
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $held_to_apb
    # No hold check from the asynchronous core clock
    set_false_path -hold -from [get_clocks core_clk] -to $held_to_apb
}
