# Power estimate of a clock-tree or routed database by group, for trials
# (make clock-power): typical corner, placement parasitics, and sign-off's
# simulated activity from an earlier sign-off run for every pin that it
# names. Cells of the clock network (every buffer, inverter and clock gate
# reached from clk and pclk) take the activity of the clock gate above them,
# from the same file by the gate's name; a gate copy (NAME_clone_N) takes
# its original's. Sign-off's power check, on the routed layout, is the
# figure that counts; on run 025's clock-tree database of the base this
# estimate read the clock network 1.6% above sign-off's figure of the
# routed final database (13.09 against 12.89 mW).
# env: CP_ODB, CP_ACTIVITY (sign-off's activity/activity.tcl), CP_LAYER_RC
foreach lib [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib] { read_liberty $lib }
foreach m {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${m}_typ_1p20V_25C.lib
}
read_db $::env(CP_ODB)
create_clock -name clk -period 9.645 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
source $::env(CP_LAYER_RC)
estimate_parasitics -placement
namespace eval ::so {}
source $::env(CP_ACTIVITY)
set block [ord::get_db_block]
# activity of the clock tree's cells from the gate (or root) above them
proc ::cp_walk {net density duty} {
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} { continue }
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    set out "NULL"
    if {[string match "sg13g2_buf_*" $m]} { set out [$inst findITerm X] }
    if {[string match "sg13g2_inv_*" $m]} { set out [$inst findITerm Y] }
    if {$out ne "NULL"} {
      set name [$inst getName]
      lappend ::cp_tree $name
      set ::cp_density([string map {\\ {}} $name]) $density
      foreach pin [list A [[$out getMTerm] getName]] {
        sta::set_power_pin_activity [get_pins $name/$pin] $density $duty
      }
      if {[$out getNet] ne "NULL"} { ::cp_walk [$out getNet] $density $duty }
    } elseif {[string match "*lgcp*" $m]} {
      set name [$inst getName]
      lappend ::cp_tree $name
      set ::cp_density([string map {\\ {}} $name]) $density
      # the gate's own output activity from the annotation, by the gate's name
      set key "[string map {\\ {} / .} $name].GCLK"
      set g [$inst findITerm GCLK]
      if {[info exists ::so::activity($key)]} {
        lassign $::so::activity($key) d u
      } else {
        # a gate of the new tree (a clone) takes its original's activity
        regsub {_clone_[0-9]+$} $name {} orig
        set key "[string map {\\ {} / .} $orig].GCLK"
        if {[info exists ::so::activity($key)]} { lassign $::so::activity($key) d u } else { error "clock power: no activity for gate $name" }
        foreach pin {CLK GATE SCE} { catch {sta::set_power_pin_activity [get_pins $name/$pin] {*}[expr {$pin eq "CLK" ? [list $density $duty] : [list 0 0]}]} }
      }
      sta::set_power_pin_activity [get_pins $name/GCLK] $d $u
      if {[$g getNet] ne "NULL"} { ::cp_walk [$g getNet] $d $u }
    }
  }
}
set ::cp_tree {}
::cp_walk [$block findNet clk] 2.0734e+08 0.5
::cp_walk [$block findNet pclk] 9.99972e+07 0.5
set groups [dict create]
set cells [dict create]
set tree [dict create]
foreach n $::cp_tree { dict set tree [string map {\\ {}} $n] 1 }
set total 0.0
set roles [dict create]
set rolen [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set p [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[dict exists $tree $name]} {
    set g "clock network"
    set d $::cp_density($name)
    set cls [expr {$d > 1.9e8 ? "full" : ($d > 0.9e8 ? "pclk" : "gated")}]
    regexp {^[a-z]+} $name prefix
    if {![string match "sg13g2_buf*" $cell]} { set prefix "$prefix-[regsub {sg13g2_} $cell {}]" }
    set k "$prefix $cls"
    dict set roles $k [expr {[dict exists $roles $k] ? [dict get $roles $k] + $p : $p}]
    dict set rolen $k [expr {[dict exists $rolen $k] ? [dict get $rolen $k] + 1 : 1}]
    dict incr cells "$cell" 0
    dict set cells $cell [expr {[dict get $cells $cell] + 1}]
  } elseif {[string match "RM_*" $cell]} { set g SRAMs
  } elseif {[regexp {sdf|dfrbp|dll} $cell]} { set g flops
  } else { set g rest }
  dict set groups $g [expr {[dict exists $groups $g] ? [dict get $groups $g] + $p : $p}]
  set total [expr {$total + $p}]
}
dict for {g p} $groups { puts [format "CP %-14s %8.3f mW" $g [expr {$p * 1e3}]] }
puts [format "CP %-14s %8.3f mW" total [expr {$total * 1e3}]]
set area 0.0
dict for {c n} $cells { puts "CP cells $c $n" }
dict for {k p} $roles { puts [format "CPR %-28s %5d %8.3f mW" $k [dict get $rolen $k] [expr {$p * 1e3}]] }
