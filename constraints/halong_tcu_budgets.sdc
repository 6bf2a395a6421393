# CORE CLOCK BUDGETS

# The core_clk period and every budget that follows from it, in ps, for the
# speed grade that the mode's file names. The TBU channels take 65% of the
# period and AXI4 45%. Crossings and asynchronous inputs are bounded by one
# core_clk period, rounded down to 10 ps.
if {![info exists speed_grade]} {
  set speed_grade 900mhz
}
switch -- $speed_grade {
  900mhz {
    set core_period 1111
    set tbu_delay 720
    set axi_delay 500
    set crossing_delay 1100
  }
  1ghz {
    set core_period 1000
    set tbu_delay 650
    set axi_delay 450
    set crossing_delay 1000
  }
  default {
    error "no budgets for speed grade $speed_grade"
  }
}
