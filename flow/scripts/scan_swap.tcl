set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SWAP
# scan_replace fails on ASAP7, so each DFFHQN is recreated as the SDFH of the
# same drive under its own name. Flops with an asynchronous set or reset (the
# reset synchronizers) have no scan twin and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

# REPORT
utl::info FLW 903 "scan_swap: $swapped flops swapped to SDFH, [llength $kept] kept off the chains"
foreach entry $kept {
  puts "  unscanned $entry"
}
if { $swapped == 0 } {
  utl::error FLW 904 "scan_swap: no DFFHQN flop found"
}
