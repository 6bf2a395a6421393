source [file join [file dirname [info script]] config.tcl]
set base $::env(ECO_BASE_DIR)
set results $::env(RESULTS_DIR)

read_db $base/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no cell driver"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] is $master, expected $pattern: the netlist is not the one this ECO was written for"
  }
  return $inst
}

# Registers in the fan-in of a net, through gates only.
proc cone_registers {net {depth 8}} {
  set found {}
  set inst [driver $net]
  set master [[$inst getMaster] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} { error "cone of [$net getName] is deeper than expected" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE CELLS
# A spare is free while every input is still on its cluster's low tie. The
# free one of a master nearest to the given cells is taken, by the sum of
# the distances between centres.
set used_spares {}

proc take_spare {master args} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    if {![string match spare_* [$inst getName]]} { continue }
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0} { continue }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string equal [[$iterm getMTerm] getName] CLK]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { set free 0 }
      }
    }
    if {!$free} { continue }
    lassign [center $inst] sx sy
    set distance 0
    foreach near $args {
      lassign [center $near] x y
      set distance [expr {$distance + abs($sx - $x) + abs($sy - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free spare $master" }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  puts [format "spare %-28s %s at %.2f um from %s" [$best getName] $master \
    [expr {double($best_distance) / $::dbu}] [join [lmap near $args {$near getName}] " and "]]
  return $best
}

# EDITS
# Every net whose pins change is listed, so the routing stage reroutes it.
set changed_nets {}
set changed_cells {}

proc mark {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} { lappend ::changed_nets [$net getName] }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  mark $net
  return $net
}

# The spare ties are dont_touch against the tie repair of placement, so
# each is freed for its own edit only.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  mark $net
  if {[lsearch -exact $::changed_cells [$inst getName]] < 0} { lappend ::changed_cells [$inst getName] }
}

# CR BANK
# cfg_enable is loaded through AO32 (enable, rst_n, data, hold, not enable),
# where the enable is an AO21 of the CR write decode and the active reset.
set cfg_enable [find_inst {u_regs.cfg_enable$_DFFE_PP_}]
set cr_mux [expect_master [driver [pin_net $cfg_enable D]] AO32x1_*]
set cr_load [pin_net $cr_mux A1]
set cr_hold [pin_net $cr_mux B2]
set cr_enable [expect_master [driver $cr_load] AO21x1_*]
set cr_decode [pin_net $cr_enable A2]
if {[cone_registers $cr_decode] ne [lsort [lmap bit {2 3 4 5 6 7 8 9 10 11} {format {u_regs.addr_q\[%d\]$_DFFE_PP_} $bit}]]} {
  error "the CR enable's A2 is not the address decode"
}
# cmdq_en takes its data as AND2 (wdata_q[1], rst_n) on A2: the new bit
# takes rst_n from the same net, which is routed no higher than M5.
set cmdq_en [find_inst {u_regs.cmdq_en$_DFFE_PP_}]
set cmdq_data [expect_master [driver [pin_net [expect_master [driver [pin_net $cmdq_en D]] AO32x1_*] A2]] AND2x2_*]
set core_reset_n [pin_net $cmdq_data B]
set wdata2 [find_inst {u_regs.wdata_q\[2\]$_DFFE_PP_}]
set rdata2 [find_inst {u_regs.rdata_q\[2\]$_DFFE_PP_}]
set rdata8 [find_inst {u_regs.rdata_q\[8\]$_DFFE_PP_}]

# WALK_CACHE_DIS REGISTER
# Beside the register file, where its load, hold and read-back logic sits.
# Its one remote load is the gate at the walk cache. It takes the RTL's
# register name, by which equivalence pairs the registers; the spare
# gates keep theirs and are listed as used.
set bit_reg [take_spare SDFHx1_ASAP7_75t_L $cfg_enable]
set spare_name [$bit_reg getName]
$bit_reg rename {u_regs.cfg_walk_cache_dis$_DFFE_PP_}
set used_spares [lsearch -all -inline -not -exact $used_spares $spare_name]
puts "$spare_name is now [$bit_reg getName]"
set bit_n [new_net eco1_walk_cache_dis_n]
set bit [new_net eco1_walk_cache_dis]
set bit_d [new_net eco1_walk_cache_dis_d]
set bit_data [new_net eco1_walk_cache_dis_data]
connect $bit_reg QN $bit_n

set bit_inv [take_spare INVx2_ASAP7_75t_L $bit_reg]
connect $bit_inv A $bit_n
connect $bit_inv Y $bit

# wdata_q[2] and rst_n, from the register's inverted output
set core_reset [new_net eco1_core_reset]
set reset_inv [take_spare INVx2_ASAP7_75t_L $bit_reg]
connect $reset_inv A $core_reset_n
connect $reset_inv Y $core_reset
set data_gate [take_spare NOR2x1_ASAP7_75t_L $bit_reg]
connect $data_gate A $core_reset
connect $data_gate B [pin_net $wdata2 QN]
connect $data_gate Y $bit_data

set bit_mux [take_spare AO22x1_ASAP7_75t_L $bit_reg]
connect $bit_mux A1 $cr_load
connect $bit_mux A2 $bit_data
connect $bit_mux B1 $bit
connect $bit_mux B2 $cr_hold
connect $bit_mux Y $bit_d
connect $bit_reg D $bit_d

# CR READ-BACK, BIT 2
# The read value enters rdata_q[2]'s AO32 on A1; the CR term is ORed in
# ahead of it, so the reset and enable of the read data stay as they are.
set read2_mux [expect_master [driver [pin_net $rdata2 D]] AO32x1_*]
set read2_value [pin_net $read2_mux A1]
set read2 [new_net eco1_read_value_2]
set read2_or [take_spare AO22x1_ASAP7_75t_L $read2_mux]
connect $read2_or A1 $read2_value
connect $read2_or A2 $read2_value
connect $read2_or B1 $cr_decode
connect $read2_or B2 $bit
connect $read2_or Y $read2
connect $read2_mux A1 $read2

# IDR VERSION 0x11
# IDR[8] becomes 1. The IDR decode is the term of rdata_q[2]'s read value
# that no register but the address feeds, since IDR[2] is a constant 1.
set read2_or5 [expect_master [driver $read2_value] OR5x1_*]
set idr_decode ""
foreach pin {A B C D E} {
  set net [pin_net $read2_or5 $pin]
  set registers [cone_registers $net]
  if {[llength [lsearch -all -inline -not -glob $registers {u_regs.addr_q*}]] == 0} {
    if {$idr_decode ne ""} { error "two address-only terms in rdata_q\[2\]'s read value" }
    set idr_decode $net
  }
}
if {$idr_decode eq ""} { error "no IDR decode in rdata_q\[2\]'s read value" }
set read8_mux [expect_master [driver [pin_net $rdata8 D]] AO32x1_*]
set read8_value [pin_net $read8_mux A1]
set read8 [new_net eco1_read_value_8]
set read8_or [take_spare AO22x1_ASAP7_75t_L $read8_mux]
connect $read8_or A1 $read8_value
connect $read8_or A2 $read8_value
connect $read8_or B1 $idr_decode
connect $read8_or B2 $idr_decode
connect $read8_or Y $read8
connect $read8_mux A1 $read8

# WALK CACHE HIT
# rsp_hit loads through AO332: key_valid_q with the hit terms on A and B,
# and the held value with not key_valid_q on C. Its D is ANDed with
# NAND(key_valid_q, bit), which clears a loaded hit and leaves a held one.
# The AND is a NAND2 and an inverter: an AO22 there left spacing markers
# between its B pins that the router could not clear.
# The wires of key_valid_q into the AO332 climb to M7, so the gate takes
# key_valid_q from the buffer that carries it on to the other response
# registers, and the AO332's own pins stay as they are.
set rsp_hit [find_inst {u_walk_cache.rsp_hit$_DFFE_PP_}]
set hit_mux [expect_master [driver [pin_net $rsp_hit D]] AO332x1_*]
set key_valid [pin_net $hit_mux A1]
if {[pin_net $hit_mux B1] ne $key_valid || [cone_registers $key_valid] ne [list {u_walk_cache.key_valid_q$_DFF_P_}]} {
  error "rsp_hit's AO332 does not take key_valid_q on A1 and B1"
}
set key_copy ""
foreach iterm [$key_valid getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
    set key_copy [pin_net $load Y]
  }
}
if {$key_copy eq ""} { error "no buffered copy of key_valid_q at the walk cache" }
set hit_load [pin_net $rsp_hit D]
set hit_allowed [new_net eco1_hit_allowed]
set hit_cleared [new_net eco1_rsp_hit_n]
set hit_d [new_net eco1_rsp_hit_d]
set hit_gate [take_spare NAND2x1_ASAP7_75t_L $hit_mux $rsp_hit]
set hit_nand [take_spare NAND2x1_ASAP7_75t_L $hit_gate]
set hit_inv [take_spare INVx2_ASAP7_75t_L $hit_gate]
connect $hit_nand A $key_copy
connect $hit_nand B $bit
connect $hit_nand Y $hit_allowed
connect $hit_gate A $hit_load
connect $hit_gate B $hit_allowed
connect $hit_gate Y $hit_cleared
connect $hit_inv A $hit_cleared
connect $hit_inv Y $hit_d
connect $rsp_hit D $hit_d

# IDCODE VERSION 2
# IDCODE[31:28] goes from 1 to 2: bit 28 captures 0 and bit 29 captures 1.
# Each bit loads through AO32 (hold, Q, Q, next Q, shift), so capture is
# neither hold nor shift.
set idcode28 [find_inst {u_test_access.u_tap.idcode_q\[28\]$_DFFE_PN0P_}]
set idcode29 [find_inst {u_test_access.u_tap.idcode_q\[29\]$_DFFE_PN0P_}]
set load28_inv [expect_master [driver [pin_net $idcode28 D]] INVx1_*]
set load28 [expect_master [driver [pin_net $load28_inv A]] AO32x1_*]
set load29 [expect_master [driver [pin_net $idcode29 D]] AO32x1_*]
set idcode_hold [pin_net $load29 A1]
set idcode_shift [pin_net $load29 B2]
if {[pin_net $load28 A1] ne $idcode_hold || [pin_net $load28 B2] ne $idcode_shift} {
  error "IDCODE bits 28 and 29 do not share their hold and shift"
}
set capture [new_net eco1_idcode_capture]
set capture_gate [take_spare NOR2x1_ASAP7_75t_L $idcode29]
connect $capture_gate A $idcode_hold
connect $capture_gate B $idcode_shift
connect $capture_gate Y $capture

set idcode28_d [new_net eco1_idcode_28_d]
set bit28_gate [take_spare NOR2x1_ASAP7_75t_L $idcode28]
connect $bit28_gate A [pin_net $load28_inv A]
connect $bit28_gate B $capture
connect $bit28_gate Y $idcode28_d
connect $idcode28 D $idcode28_d

set idcode29_d [new_net eco1_idcode_29_d]
set old29_d [pin_net $idcode29 D]
set bit29_or [take_spare AO22x1_ASAP7_75t_L $idcode29]
connect $bit29_or A1 $old29_d
connect $bit29_or A2 $old29_d
connect $bit29_or B1 $capture
connect $bit29_or B2 $capture
connect $bit29_or Y $idcode29_d
connect $idcode29 D $idcode29_d

# SCAN CHAIN
# The register joins the chain link nearest to it among flops on its own
# clock leaf, so the two new shift paths see no skew.
set bit_clock [pin_net $bit_reg CLK]
set best ""
foreach iterm [$bit_clock getITerms] {
  set next [$iterm getInst]
  if {$next eq $bit_reg || [[$next getMaster] getName] ni {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L}} { continue }
  set shift_in [[$next findITerm SI] getNet]
  if {$shift_in eq "NULL" || [string match spare_* [$shift_in getName]]} { continue }
  set previous [driver $shift_in]
  set previous_clock [$previous findITerm CLK]
  if {$previous_clock eq "NULL" || [$previous_clock getNet] ne $bit_clock} { continue }
  lassign [center $bit_reg] x y
  lassign [center $next] nx ny
  lassign [center $previous] px py
  set distance [expr {abs($nx - $x) + abs($ny - $y) + abs($px - $x) + abs($py - $y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best [list $previous $next $shift_in]
    set best_distance $distance
  }
}
if {$best eq ""} { error "no chain link on [$bit_clock getName]" }
lassign $best previous next shift_in
puts "scan: [$bit_reg getName] goes between [$previous getName] and [$next getName]"
connect $bit_reg SI $shift_in
connect $bit_reg SE [pin_net $next SE]
connect $next SI $bit_n

set file [open $results/scan_link.txt w]
puts $file [join [list [$previous getName] [$bit_reg getName] [$next getName]] \n]
close $file

# RECORD
set file [open $results/spares_used.txt w]
puts $file [join $used_spares \n]
close $file
set file [open $results/eco1_nets.txt w]
puts $file [join $changed_nets \n]
close $file
set file [open $results/eco1_cells.txt w]
puts $file [join $changed_cells \n]
close $file
# Nets whose pins changed lose their wires, which the routing stage draws
# again. Every other wire of the start stays as it is.
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO 1: [expr {[llength $used_spares] + 1}] spare cells with the register, [llength $changed_nets] nets to route"
write_def $results/eco1_edit.def
