# every DFFHQNx<n> becomes the SDFHx<n> of its threshold under the same name, with SE on the scan enable
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${size}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }

  # clock gates open in shift
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    if {$old eq $enable_net} continue
    $pin disconnect
    $pin connect $enable_net
    remove_unloaded_ties $old
  }
  puts "scan: $count flops swapped"
}

# a tie cell and its net go once nothing reads them
proc remove_unloaded_ties {net} {
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  set readers 0
  set ties {}
  foreach pin [$net getITerms] {
    if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
      lappend ties [$pin getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# a place key along rows of about 5 um, each row the other way round
proc serpentine_key {x y} {
  set row [expr {int([ord::dbu_to_microns $y] / 5.0)}]
  set along [expr {$row % 2 ? -$x : $x}]
  format %06d%012d $row [expr {$along + 500000000}]
}

# flops in name order, or by place: flops on one clock net stay together, so that neighbours in a chain
# share a leaf of the tree and need no hold buffers, and the groups follow each other by their centres
proc scan_order {flops order} {
  if {$order eq "name"} {
    return [lmap pair [lsort -dictionary -index 0 [lmap inst $flops {list [$inst getName] $inst}]] {lindex $pair 1}]
  }
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum_x 0
    set sum_y 0
    set inner {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend inner [list [serpentine_key $x $y] $inst]
    }
    set count [llength $members]
    set centre [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend keyed [list $centre [lmap pair [lsort -index 0 $inner] {lindex $pair 1}]]
  }
  set ordered {}
  foreach group [lsort -index 0 $keyed] {
    lappend ordered {*}[lindex $group 1]
  }
  return $ordered
}

# equal chains from scan_in[first + i] to scan_out[first + i], of all scan flops or those given;
# an earlier stitch is undone first
proc stitch_scan_chains {count order {first 0} {flops {}}} {
  set block [ord::get_db_block]
  if {![llength $flops]} {
    set flops [scan_flops]
  }
  set flops [scan_order $flops $order]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded_ties $old
  }
  puts "scan: [llength $flops] flops in $count chains of at most $length, by $order"
}
