set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Each DFFHQNxN becomes SDFHxN of the same threshold; both drive QN
# alone, so the functional logic keeps its polarity. The first stages of
# the synchronizers stay plain flops.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster $::env(SCAN_FLOP)x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name ($name)"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept synchronizer first stages kept"

# no plain flop may remain but those kept
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan_swap: $plain flops left without scan"
}

write_db $out/cps.odb
write_def $out/cps.def
