set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flip-flop becomes its scan twin but the reset synchronizers' stages,
# which have an asynchronous reset and no twin. SDFH has the pins of DFFHQN
# and SE and SI besides, so the instance is made anew under the same name.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [$db findMaster SDFH$size] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flip-flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"

# A replaced instance drops out of every exception that named its pins, so
# the constraints are read again.
read_sdc $::env(DESIGN_SDC)
