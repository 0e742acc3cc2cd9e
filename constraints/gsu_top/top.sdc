# Graph search unit constraints

# clk_core
# In shift, clk_core and clk_ring come from one 100 MHz tester clock.
set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# tck
create_clock -name tck -period 20000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
# The partition's views already carry its SRAMs' 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Find the output pin of a TAP register, and the value it has when the register holds one
# ASAP7 flops with an asynchronous clear drive QN only, so the pin may be inverted.
proc tap_register_pin {name value} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match *u_tap*${name}* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] != 1} {
    error "expected one TAP register named $name, found [llength $registers]"
  }
  set pin [get_pins -of_objects $registers -filter "direction == output"]
  if {[string match */QN [get_full_name $pin]]} {
    set value [expr {1 - $value}]
  }
  return [list $value $pin]
}

# Test mode registers and scan_en
set test_mode_value [dict get {func 0 shift 1 loc 1 bist 0 view 0 flow 0} $sdc_mode]
set scan_en_value [dict get {func 0 shift 1 loc 0 bist 0 view 0 flow 0} $sdc_mode]
set bist_mode_value [dict get {func 0 shift 0 loc 0 bist 1 view 0 flow 0} $sdc_mode]
if {$sdc_mode ne "flow"} {
  # Hold the TAP's test_mode register, which is static through every test, at the mode's value
  set_case_analysis {*}[tap_register_pin test_mode $test_mode_value]
  # Hold scan_en at the mode's value, since the tester sets it for the whole mode
  set_case_analysis $scan_en_value [get_ports scan_en]
  # Hold the TAP's bist_mode register, which is static through a BIST run, at the mode's value
  set_case_analysis {*}[tap_register_pin bist_mode $bist_mode_value]
}

# Port drive and load
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]
set tck_edge [at_mean_arrival tck]

# HBM read channels
set hbm_inputs [get_ports {hbm*_arready hbm*_rvalid hbm*_rdata* hbm*_rid* hbm*_rresp* hbm*_rlast}]
set hbm_outputs [get_ports {hbm*_arvalid hbm*_araddr* hbm*_arid* hbm*_arlen* hbm*_rready}]
set_input_delay {*}$core_edge -max 500 $hbm_inputs
set_input_delay {*}$core_edge -min 0 $hbm_inputs
set_output_delay {*}$core_edge -max 550 $hbm_outputs
set_output_delay {*}$core_edge -min 0 $hbm_outputs

# Query and result streams
set stream_inputs [get_ports {query_tvalid query_tdata* query_tlast result_tready}]
set stream_outputs [get_ports {query_tready result_tvalid result_tdata* result_tlast}]
set_input_delay {*}$core_edge -max 625 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 625 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# TAP
set_input_delay {*}$tck_edge -max 9000 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 9000 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# Scan enable
# scan_en is set before a test and held through it, so it gets the whole cycle.
set_input_delay {*}$core_edge 0 [get_ports scan_en]

# Scan ports
# Chains 0 to 7 leave through the lockup latch at the end of their last partition chain, and chains 8 to 11 leave from their last flop. Every scan port is timed from the rising edge, and each side of it gets 40% of the shift cycle. Outside shift no scan data moves, so the ports keep only 10% of the cycle outside and their hold check.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_budget [expr {($sdc_mode eq "shift" ? 0.4 : 0.1) * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
# In shift every clock comes from the one tester clock, and a scan output counts from the mean clock arrival of the
# domain whose register ends its chain. Chain 8 of run t11 ended on a register of the ring, which is clocked about
# 350 ps before the core's mean arrival, and its output hold missed by 346 ps against clk_core's (sign-off run t11s).
foreach port $scan_outputs {
  set edge $core_edge
  if {$sdc_mode eq "shift"} {
    set ends [find_timing_paths -to $port -unconstrained -path_delay max]
    # Before the chains are stitched a scan output is tied low, and its path has no launching clock
    if {[llength $ends] > 0 && [lindex $ends 0] ne "NULL"} {
      set launch [get_property [lindex $ends 0] startpoint_clock]
      if {$launch ni {"" NULL} && [get_name $launch] eq "clk_ring"} {
        set edge $ring_edge
      }
    }
  }
  set_output_delay {*}$edge -max $scan_budget $port
  set_output_delay {*}$edge -min 0 $port
}

# Asynchronous resets
set resets [get_ports {rst_core_n rst_ring_n trst_n}]
# Bound each reset from its pin to its synchronizer, or to every register while test_mode bypasses the synchronizers, within one clock cycle of its source
# In the test modes (shift and loc) the tester drives the resets as static levels and changes them only between
# patterns, in its own 10 ns cycle, while the pin drives every register through the bypass.
set reset_bound [expr {$sdc_mode in {shift loc} ? 10000.0 : $core_period}]
set_max_delay $reset_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets ;# no hold check on an asynchronous input

# Clock crossings
# Every crossing goes through a synchronizer or carries static or handshake-qualified data. Each direction is bounded to one clk_core cycle, because clock groups would leave it unbounded.
if {$sdc_mode ne "shift"} {
  # Bound clk_core to clk_ring (counter snapshots, status), which are asynchronous outside shift
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# no hold check between asynchronous clocks
  # Bound clk_ring to clk_core (CONTROL, snapshot requests), which are asynchronous outside shift
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# no hold check between asynchronous clocks
}
# Bound clk_core to tck (BIST done and fail bits, status)
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck] ;# no hold check between asynchronous clocks
# Bound tck to clk_core (test_mode, bist_mode and the BIST start toggle)
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core] ;# no hold check between asynchronous clocks
# Synchronizer inputs in shift
# In shift, clk_core and clk_ring come from one tester clock and the crossings between them are timed as synchronous,
# so that the chains' hops between the domains keep their hold checks. A synchronizer's first stage is a plain flop
# on no chain, samples an asynchronous input in every mode, and what it captures in shift never reaches a scan
# output, so in shift its input keeps no hold check. The ring's request synchronizer missed that check by 500 ps in
# sign-off run s6, against a bound that does not apply.
if {$sdc_mode eq "shift"} {
  set synchronizer_inputs {}
  foreach cell [all_registers -cells] {
    if {[regexp {_sync/stage_one(\[[0-9]+\])?\$} [get_full_name $cell]]} {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match */D [get_full_name $input]]} {
          lappend synchronizer_inputs $input
        }
      }
    }
  }
  set_false_path -hold -to $synchronizer_inputs ;# a synchronizer's first stage captures nothing that shift observes
}

# Crossings of the TAP's mode registers
# With test_mode and bist_mode free, as in the flow's own mode, the TAP's registers reach the ring's reset
# synchronizer and the outputs. In every sign-off mode both are held by case analysis, and these exceptions match
# no path (sign-off's exceptions check, run s6), so they stand in the flow's mode alone.
set tap_modes_free [expr {$sdc_mode eq "flow"}]
if {$tap_modes_free} {
  # Bound clk_ring to tck (status read through the TAP)
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks tck] ;# no hold check between asynchronous clocks
  # Bound tck to clk_ring (test_mode at the ring's reset synchronizer)
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_ring] ;# no hold check between asynchronous clocks
}

# Asynchronous paths to output ports
# A reset or a TAP register can force an output without a clock edge of the port's own domain. Its bound of one clk_core cycle applies at the pin, so each port's output delay is added back to it. Without this, the 4 ns ring output delay left a 1.25 ns bound negative.
# The TAP's registers and the path from a reset to tdo reach an output only with the mode registers free.
foreach {outputs external} [list $hbm_outputs 550 $stream_outputs 625 $ring_outputs 4000 $scan_outputs $scan_budget] {
  set_max_delay [expr {$reset_bound + $external}] -ignore_clock_latency -from $resets -to $outputs
  if {$tap_modes_free} {
    set_max_delay [expr {1250 + $external}] -ignore_clock_latency -from [get_clocks tck] -to $outputs
  }
}
if {$tap_modes_free} {
  set_max_delay [expr {1250 + 9000}] -ignore_clock_latency -from $resets -to [get_ports tdo]
}
