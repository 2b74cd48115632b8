set passed 0
set failed 0

proc result { ok name detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# A net's wire as the raw data of its encoding, so that any new segment, via or end counts.
proc wire_sums { block } {
  set sums {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      dict set sums [$net getId] [list [$net getName] none]
      continue
    }
    set data {}
    for { set index 0 } { $index < [$wire length] } { incr index } {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set sums [$net getId] [list [$net getName] [zlib crc32 $data]]
  }
  return $sums
}

proc cell_places { block } {
  set places {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

foreach name {ECO_CHECK_BEFORE ECO_CHECK_AFTER ECO_CHECK_CHANGES} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL inputs: $name is not set or its file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}

# ALLOWED CHANGES
set cells {}
set nets {}
set stream [open $::env(ECO_CHECK_CHANGES)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^cell (\S+)$} $line -> name] } { dict set cells $name 1 }
  if { [regexp {^net (\S+)$} $line -> name] } { dict set nets $name 1 }
}
close $stream

# DATABASES
# Nets are matched by their database id, which the ECO keeps, so that a net renamed in the ECO is still compared.
read_db $::env(ECO_CHECK_BEFORE)
set before_block [ord::get_db_block]
set before_sums [wire_sums $before_block]
set before_places [cell_places $before_block]
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(ECO_CHECK_AFTER)
set after_block [[$after_db getChip] getBlock]
set after_sums [wire_sums $after_block]
set after_places [cell_places $after_block]

# WIRES
set changed {}
set stray {}
dict for { id entry } $after_sums {
  lassign $entry name sum
  if { ![dict exists $before_sums $id] } {
    lappend stray "$name (new)"
    continue
  }
  if { [lindex [dict get $before_sums $id] 1] eq $sum } { continue }
  lappend changed $name
  if { ![dict exists $nets $name] } { lappend stray $name }
}
dict for { id entry } $before_sums {
  if { ![dict exists $after_sums $id] } { lappend stray "[lindex $entry 0] (removed)" }
}
result [expr { [dict size $before_sums] == [dict size $after_sums] }] net_count \
  "[dict size $before_sums] nets before, [dict size $after_sums] after"
result [expr { [llength $stray] == 0 }] untouched_wires \
  "[llength $changed] of [dict size $after_sums] nets with another wire, [dict size $nets] allowed; outside them: [lrange $stray 0 19]"
set unrouted {}
foreach name [dict keys $nets] {
  set net [$after_block findNet $name]
  if { $net eq "NULL" || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1) } {
    lappend unrouted $name
  }
}
result [expr { [llength $unrouted] == 0 }] touched_wires \
  "[dict size $nets] nets routed again, without a wire: [lrange $unrouted 0 19]"

# CELLS
set moved {}
set resized {}
dict for { name place } $after_places {
  if { ![dict exists $before_places $name] } {
    lappend moved "$name (new)"
    continue
  }
  set old [dict get $before_places $name]
  if { $old eq $place } { continue }
  if { [dict exists $cells $name] } {
    lappend resized "$name [lindex $old 0] to [lindex $place 0]"
  } else {
    lappend moved $name
  }
}
dict for { name place } $before_places {
  if { ![dict exists $after_places $name] } { lappend moved "$name (removed)" }
}
result [expr { [llength $moved] == 0 }] untouched_cells \
  "[llength $resized] of [dict size $cells] listed cells changed; others changed: [lrange $moved 0 19]"

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
