# Register names

# Name each flip-flop that synthesis left anonymous after the RTL signal on
# its output, as the other registers are named. The recoded memory-test
# state machine and one merged flag came out as _163045_ and _163046_.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "sg13g2_*df*" [[$inst getMaster] getName]] || ![string match "_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [string match "_*" [$net getName]]} {
    utl::warn FLW 830 "flip-flop [$inst getName] drives no named signal and keeps its name"
    continue
  }
  $inst rename "[$net getName]\$_DFF_"
  incr renamed
}
puts "Register names: $renamed flip-flops named after their outputs"
