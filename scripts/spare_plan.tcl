# Spare plan reader

# Read a spare plan into a dict of reach, needed, tie, cells (kind, master,
# count), units (name, instance, clusters, clusters in the pin band) and
# members, which maps each planned instance to its master, cluster, kind and
# unit. Member names follow flow/spares.tcl: the cluster, then tie or the
# kind and its number (spare_engine_07_nand2_2).
proc read_spare_plan {path} {
  set plan [dict create cells {} units {}]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
      reach -
      needed -
      least -
      tie     { dict set plan [lindex $line 0] [lindex $line 1] }
      cell    { dict lappend plan cells [lrange $line 1 3] }
      unit    { dict lappend plan units [lrange $line 1 4] }
      default { error "unknown line in $path: $line" }
    }
  }
  foreach key {reach needed least tie} {
    if {![dict exists $plan $key]} {
      error "$path gives no $key"
    }
  }
  if {![string is double -strict [dict get $plan reach]] || ![string is integer -strict [dict get $plan needed]] ||
      ![string is integer -strict [dict get $plan least]]} {
    error "$path gives no number for reach, needed or least"
  }
  if {![llength [dict get $plan cells]] || ![llength [dict get $plan units]]} {
    error "$path lists no cells or no units"
  }
  foreach entry [dict get $plan cells] {
    if {[llength $entry] != 3 || ![string is integer -strict [lindex $entry 2]]} {
      error "$path has a cell line without kind, master and count: $entry"
    }
  }
  foreach entry [dict get $plan units] {
    lassign $entry unit_name prefix count band_count
    if {[llength $entry] != 4 || ![string is integer -strict $count] || ![string is integer -strict $band_count] || $band_count > $count} {
      error "$path has a unit line without name, instance and cluster counts: $entry"
    }
  }

  # Expand the clusters into their members
  set members [dict create]
  foreach unit [dict get $plan units] {
    lassign $unit unit_name prefix count band_count
    for {set index 1} {$index <= $count} {incr index} {
      set cluster [format spare_%s_%02d $unit_name $index]
      dict set members ${cluster}_tie [list [dict get $plan tie] $cluster tie $unit_name]
      foreach entry [dict get $plan cells] {
        lassign $entry kind master number
        for {set i 1} {$i <= $number} {incr i} {
          dict set members ${cluster}_${kind}_$i [list $master $cluster $kind $unit_name]
        }
      }
    }
  }
  dict set plan members $members
  return $plan
}
