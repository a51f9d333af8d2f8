# Spare cells of a final layout: hook-up, clusters, reach and area

set check check-spares
set level $::env(LEVEL)

proc stop {message} {
  puts "$::check: FAIL $::level, $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

proc number {value} {
  return [string is double -strict $value]
}

proc count {value} {
  return [expr {[string is integer -strict $value] && $value >= 0}]
}

# Settings
source [need_file $::env(SETTINGS)]
set spare_settings [file join [file dirname [info script]] .. flow settings spares.tcl]
if {[info exists ::env(SPARE_SETTINGS)]} {
  set spare_settings $::env(SPARE_SETTINGS)
}
source [need_file $spare_settings]
foreach name {spare_regions spare_reach spare_budget_um2 spare_mix spare_tie_cell spare_tie_fanout} {
  if {![info exists $name]} {
    stop "the settings give no $name"
  }
}
if {![number $spare_budget_um2] || ![count $spare_tie_fanout]} {
  stop "spare_budget_um2 $spare_budget_um2 or spare_tie_fanout $spare_tie_fanout is not a number"
}

# Mix: type, kit cell and count per cluster
if {[llength $spare_mix] == 0 || [llength $spare_mix] % 3 != 0} {
  stop "spare_mix is not a list of type, cell and count"
}
set mix {}
foreach {type cell number} $spare_mix {
  if {![regexp {^[a-z0-9]+$} $type] || $type eq "tie" || [dict exists $mix $type] || ![count $number]} {
    stop "spare_mix entry '$type $cell $number' not understood"
  }
  dict set mix $type [list $cell $number]
}

# Regions and their reach limits
if {[llength $spare_regions] == 0 || [llength $spare_regions] % 8 != 0} {
  stop "spare_regions is not a list of name, box, columns, rows and flops"
}
if {[llength $spare_reach] % 2 != 0} {
  stop "spare_reach is not a list of region and um"
}
set regions {}
set clusters_total 0
foreach {region x0 y0 x1 y1 columns rows flops} $spare_regions {
  if {![number $x0] || ![number $y0] || ![number $x1] || ![number $y1] || $x1 <= $x0 || $y1 <= $y0 ||
      ![count $columns] || ![count $rows] || ![count $flops] || [dict exists $regions $region]} {
    stop "spare_regions entry '$region $x0 $y0 $x1 $y1 $columns $rows $flops' not understood"
  }
  if {![dict exists $spare_reach $region] || ![number [dict get $spare_reach $region]]} {
    stop "spare_reach gives no limit for $region"
  }
  dict set regions $region [dict create box [list $x0 $y0 $x1 $y1] first $clusters_total \
    clusters [expr {$columns * $rows}] flops $flops limit [dict get $spare_reach $region]]
  incr clusters_total [expr {$columns * $rows}]
}
foreach region [dict keys $spare_reach] {
  if {![dict exists $regions $region]} {
    stop "spare_reach names $region, which spare_regions does not hold"
  }
}

# Change file of a metal-only change, in the format that the metal-only
# stage reads, and the base layout that the change started from
proc optional_env {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set change_file [optional_env CHANGE_FILE]
set base_def [optional_env BASE_DEF]
if {$base_def ne "" && $change_file eq ""} {
  stop "BASE_DEF is given without CHANGE_FILE"
}

# Final net of every pin that the file names, empty where it is left open
set change_pins {}
set operations 0
if {$change_file ne ""} {
  set file [open [need_file $change_file]]
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words] == 0} {
      continue
    }
    lassign $words command inst_name pin net_name
    if {$command eq "disconnect" && [llength $words] == 3} {
      dict set change_pins [list $inst_name $pin] ""
    } elseif {$command eq "connect" && [llength $words] == 4} {
      dict set change_pins [list $inst_name $pin] $net_name
    } else {
      close $file
      stop "$change_file:$line_number: not an operation: [string trim $line]"
    }
    incr operations
  }
  close $file
  if {$operations == 0} {
    stop "$change_file holds no operation"
  }
}
set change_name [file tail $change_file]

proc cluster_region {cluster} {
  dict for {region data} $::regions {
    set first [dict get $data first]
    if {$cluster >= $first && $cluster < $first + [dict get $data clusters]} {
      return $region
    }
  }
  return ""
}

# Layout
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set lefs [list $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
if {$level eq "tcs_top"} {
  lappend lefs $::env(PARTITION_VIEWS)/tcs_partition.lef
}
foreach lef $lefs {
  read_lef [need_file $lef]
}
set def [need_file $::env(DEF)]
read_def $def

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $def"
}
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_(s?df|dl[lh])} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set failures {}
proc failure {kind detail} {
  lappend ::failures "FAIL $kind $detail"
}

# Spares by name
set orient_names {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set spares {}
set ties {}
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> digits type index]} {
    failure "spare name not parsed" $name
    continue
  }
  set cluster [scan $digits %d]
  if {$type eq "tie"} {
    set cell $spare_tie_cell
  } elseif {[dict exists $mix $type]} {
    set cell [lindex [dict get $mix $type] 0]
  } else {
    failure "spare name not parsed" "$name, type $type not in the mix"
    continue
  }
  set region [cluster_region $cluster]
  if {$region eq ""} {
    failure "spare name not parsed" "$name, cluster $cluster beyond the $clusters_total of the regions"
    continue
  }
  if {[$master getName] ne $cell} {
    failure "spare kit cell" "$name is [$master getName], the mix gives $cell"
  }
  lassign [centre $inst] x y
  set orient [dict get $orient_names [$inst getOrient]]
  set entry [list inst $inst name $name type $type cell [$master getName] x $x y $y \
    orient $orient cluster $cluster region $region]
  if {$type eq "tie"} {
    lappend ties $entry
  }
  lappend spares $entry
}
if {$cells == 0} {
  stop "no spare cells in $def"
}

# Spares against the base
# Mix and reach are judged on this layout's placement with every spare
# counted as in the base. That stands only if the change moved, swapped,
# added or removed no spare, which the base DEF shows.
if {$base_def ne ""} {
  set file [open [need_file $base_def]]
  set base_units 0
  set in_components 0
  set base_spares {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> base_units]} {
      continue
    }
    if {[regexp {^\s*COMPONENTS } $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^\s*END COMPONENTS} $line]} {
      break
    }
    if {!$in_components || ![regexp {^\s*- spare_} $line]} {
      continue
    }
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name cell x y orient]} {
      close $file
      stop "$base_def: spare component not parsed: [string trim $line]"
    }
    dict set base_spares $name [list $cell $x $y $orient]
  }
  close $file
  if {$base_units != $units} {
    stop "$base_def has $base_units units per um, $def has $units"
  }
  if {[dict size $base_spares] == 0} {
    stop "no spare cells in $base_def"
  }
  set changed_spares {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [dict get $orient_names [$inst getOrient]]]
    dict set changed_spares $name 1
    if {![dict exists $base_spares $name]} {
      failure "spare not as in the base" "$name ([lindex $now 0] at [lrange $now 1 3], not in the base)"
    } elseif {[dict get $base_spares $name] ne $now} {
      failure "spare not as in the base" "$name ([join $now] here, [join [dict get $base_spares $name]] in the base)"
    }
  }
  dict for {name was} $base_spares {
    if {![dict exists $changed_spares $name]} {
      failure "spare not as in the base" "$name ([join $was] in the base, missing here)"
    }
  }
}

# Clusters: centroid and count of each type
set members {}
foreach entry $spares {
  dict lappend members [dict get $entry cluster] [list [dict get $entry type] [dict get $entry x] [dict get $entry y]]
}
set clusters {}
set complete {}
for {set cluster 0} {$cluster < $clusters_total} {incr cluster} {
  set region [cluster_region $cluster]
  set held {}
  set sum_x 0.0
  set sum_y 0.0
  set found {}
  if {[dict exists $members $cluster]} {
    set found [dict get $members $cluster]
  }
  foreach member $found {
    lassign $member type x y
    dict incr held $type
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set lacking {}
  dict for {type spec} $mix {
    set wanted [expr {$type eq "dff" ? [dict get $regions $region flops] : [lindex $spec 1]}]
    set have [expr {[dict exists $held $type] ? [dict get $held $type] : 0}]
    if {$have < $wanted} {
      lappend lacking "$type $have of $wanted"
    }
  }
  set label [format c%02d $cluster]
  if {[llength $lacking] > 0} {
    failure "cluster lacks" "$label ($region): [join $lacking {, }]"
  }
  set centroid {}
  if {[llength $found] > 0} {
    set centroid [list [expr {$sum_x / [llength $found]}] [expr {$sum_y / [llength $found]}]]
  }
  if {[llength $lacking] == 0} {
    lappend complete [list $label {*}$centroid]
  }
  dict set clusters $cluster [dict create label $label region $region held $held \
    cells [llength $found] centroid $centroid complete [expr {[llength $lacking] == 0}]]
}

# Pins that the change file names
# Every named pin must stand as the file leaves it. Named spare pins are
# then exempt from the hook-up and clock rules below, and any other
# departure of a spare from its hook-up still fails.
set named_pins {}
set named_spares {}
set pin_lines {}
dict for {key expected} $change_pins {
  lassign $key inst_name pin
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  set stated [expr {$expected eq "" ? "open" : "on $expected"}]
  if {$iterm eq "NULL"} {
    failure "pin not as the change file says" "$inst_name/$pin (no such pin here, the file leaves it $stated)"
    lappend pin_lines [list $inst_name/$pin $stated missing FAIL]
    continue
  }
  set net [$iterm getNet]
  set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
  set found [expr {$actual eq "" ? "open" : "on $actual"}]
  if {$actual ne $expected} {
    failure "pin not as the change file says" "$inst_name/$pin ($found here, the file leaves it $stated)"
  }
  lappend pin_lines [list $inst_name/$pin $stated $found [expr {$actual eq $expected ? "PASS" : "FAIL"}]]
  if {[is_spare $inst]} {
    dict set named_pins [pin_name $iterm] 1
    dict set named_spares $inst_name 1
  }
}

# Hook-up ties: each drives spare inputs of its own cluster only
foreach entry $ties {
  set inst [dict get $entry inst]
  set name [dict get $entry name]
  set output [$inst findITerm L_LO]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    failure "tie net" "$name drives nothing"
    continue
  }
  set loads 0
  set strangers {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || [is_supply $iterm]} {
      continue
    }
    set load [$iterm getInst]
    if {![regexp {^spare_c([0-9]+)_} [$load getName] -> digits] ||
        [scan $digits %d] != [dict get $entry cluster] || [string match *_tie_* [$load getName]]} {
      lappend strangers [pin_name $iterm]
    }
    incr loads
  }
  if {[llength $strangers] > 0 || [llength [$net getBTerms]] > 0} {
    failure "tie net" "[$net getName] reaches [join [concat [lrange $strangers 0 2] [lmap bterm [$net getBTerms] {$bterm getName}]] {, }]"
  }
  if {$loads > $spare_tie_fanout} {
    failure "tie net" "[$net getName] ties $loads pins, more than $spare_tie_fanout"
  }
}

# Inputs tied and outputs unloaded
proc tied {net cluster} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  if {[llength $drivers] != 1} {
    return 0
  }
  set driver [lindex $drivers 0]
  return [expr {[regexp {^spare_c([0-9]+)_tie_[0-9]+$} [$driver getName] -> digits] &&
    [scan $digits %d] == $cluster && [[$driver getMaster] getName] eq $::spare_tie_cell}]
}

# A spare is used where any input is off its tie net or any output is on a
# net, as against the base, which leaves every output open.
set used {}
foreach entry $spares {
  if {[dict get $entry type] eq "tie"} {
    continue
  }
  set name [dict get $entry name]
  set departures {}
  foreach iterm [[dict get $entry inst] getITerms] {
    if {[is_supply $iterm]} {
      continue
    }
    set net [$iterm getNet]
    set direction [[$iterm getMTerm] getIoType]
    set pin [[$iterm getMTerm] getName]
    set detail [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]
    if {$direction eq "INPUT" && ![tied $net [dict get $entry cluster]]} {
      lappend departures "$pin $detail"
      if {![dict exists $named_pins [pin_name $iterm]]} {
        failure "input not tied" "[pin_name $iterm] ($detail)"
      }
    }
    if {$direction eq "OUTPUT" && $net ne "NULL"} {
      lappend departures "$pin $detail"
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {$other ne $iterm && ![$other isOutputSignal] && ![is_supply $other]} {
          incr loads
        }
      }
      if {$loads > 0 && ![dict exists $named_pins [pin_name $iterm]]} {
        failure "output loaded" "[pin_name $iterm] (drives $loads pins on [$net getName])"
      }
    }
  }
  if {[llength $departures] > 0 || [dict exists $named_spares $name]} {
    dict set used $name 1
  }
  if {$change_file ne "" && [llength $departures] > 0 && ![dict exists $named_spares $name]} {
    failure "used spare not in the change file" "$name ([join $departures {, }])"
  }
}

# Scan chains
# A chain link can pass through buffers and inverters, so the nets joined
# by them count as one.
proc chain_contacts {start} {
  set seen {}
  set queue [list $start]
  set contacts {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
        lappend contacts [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && ![is_spare $inst] && [[$iterm getMTerm] getName] in {SCD Q}} {
        lappend contacts [pin_name $iterm]
      }
      if {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {![is_supply $other]} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $contacts
}

foreach entry $spares {
  set inst [dict get $entry inst]
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  foreach pin {SCD Q} {
    set contacts [chain_contacts [[$inst findITerm $pin] getNet]]
    if {[llength $contacts] > 0} {
      failure "spare in scan chain" "[dict get $entry name] ($pin reaches [join [lrange $contacts 0 2] {, }])"
    }
  }
}

# Clock nets: those marked as clock, those driven by a clock gate, and every
# net upstream of a real register's or SRAM's clock pin through buffers,
# inverters and clock gates
set clock_nets {}
proc clock_upstream {net} {
  while {$net ne "NULL" && ![dict exists $::clock_nets $net]} {
    dict set ::clock_nets $net 1
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[is_repeater $inst]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net 1
  }
}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {(^|_)CLK$} $pin]} {
      clock_upstream [$iterm getNet]
    } elseif {$pin eq "GCLK"} {
      clock_upstream [$iterm getNet]
    }
  }
}
foreach entry $spares {
  foreach iterm [[dict get $entry inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net] && ![dict exists $named_pins [pin_name $iterm]]} {
      failure "spare on clock net" "[pin_name $iterm] (on [$net getName])"
    }
  }
}

# Registers and the region that holds each
proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

proc nearest_cluster {x y candidates} {
  set reach 1e12
  set nearest -
  foreach candidate $candidates {
    lassign $candidate label cluster_x cluster_y
    set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
    if {$distance < $reach} {
      set reach $distance
      set nearest $label
    }
  }
  return [list $reach $nearest]
}

# Spares left after the change, and the clusters that still hold the whole
# mix unused
set held {}
set taken {}
set unused {}
foreach entry $spares {
  set type [dict get $entry type]
  if {$type eq "tie"} {
    continue
  }
  set key [list [dict get $entry region] $type]
  dict incr held $key
  if {[dict exists $used [dict get $entry name]]} {
    dict incr taken $key
  } else {
    dict incr unused [list [dict get $entry cluster] $type]
  }
}
set complete_after {}
dict for {cluster data} $clusters {
  if {![dict get $data complete]} {
    continue
  }
  set region [dict get $data region]
  set whole 1
  dict for {type spec} $mix {
    set wanted [expr {$type eq "dff" ? [dict get $regions $region flops] : [lindex $spec 1]}]
    set key [list $cluster $type]
    if {![dict exists $unused $key] || [dict get $unused $key] < $wanted} {
      set whole 0
    }
  }
  dict set clusters $cluster complete_after $whole
  if {$whole} {
    lappend complete_after [list [dict get $data label] {*}[dict get $data centroid]]
  }
}

set outside {}
set register_count 0
set reach_rows {}
foreach region [dict keys $regions] {
  dict set regions $region registers 0
  dict set regions $region reach -1.0
  dict set regions $region farthest ""
  dict set regions $region reach_after -1.0
  dict set regions $region farthest_after ""
  dict set regions $region beyond_after 0
}
foreach inst [$block getInsts] {
  if {[is_spare $inst] || ![is_flop $inst]} {
    continue
  }
  incr register_count
  lassign [centre $inst] x y
  set home ""
  set nearest ""
  set nearest_distance 1e12
  dict for {region data} $regions {
    set distance [distance_to_box $x $y [dict get $data box]]
    if {$distance == 0.0 && $home eq ""} {
      set home $region
    }
    if {$distance < $nearest_distance} {
      set nearest $region
      set nearest_distance $distance
    }
  }
  if {$home eq ""} {
    set home $nearest
    lappend outside [format "%s at %.2f %.2f, %.2f um from %s" [$inst getName] $x $y $nearest_distance $home]
  }

  # Nearest complete cluster, in any region
  lassign [nearest_cluster $x $y $complete] reach nearest
  dict set regions $home registers [expr {[dict get $regions $home registers] + 1}]
  if {$reach > [dict get $regions $home reach]} {
    dict set regions $home reach $reach
    dict set regions $home farthest [$inst getName]
  }

  # Nearest cluster still complete after the change
  if {$change_file ne ""} {
    lassign [nearest_cluster $x $y $complete_after] reach_after nearest_after
    if {$reach_after > [dict get $regions $home reach_after]} {
      dict set regions $home reach_after $reach_after
      dict set regions $home farthest_after [$inst getName]
    }
    if {$reach_after > [dict get $regions $home limit]} {
      dict set regions $home beyond_after [expr {[dict get $regions $home beyond_after] + 1}]
    }
    lappend reach_rows [list [$inst getName] $home $x $y $reach $nearest $reach_after $nearest_after]
  }
}
if {$register_count == 0} {
  stop "no registers in $def"
}

set region_lines {}
dict for {region data} $regions {
  set present 0
  set whole 0
  for {set cluster [dict get $data first]} {$cluster < [dict get $data first] + [dict get $data clusters]} {incr cluster} {
    if {[dict get $clusters $cluster cells] > 0} {
      incr present
    }
    incr whole [dict get $clusters $cluster complete]
  }
  dict set regions $region whole $whole
  set registers [dict get $data registers]
  set reach [dict get $data reach]
  set limit [dict get $data limit]
  if {$registers == 0} {
    failure "region without registers" $region
  }
  if {$present == 0} {
    failure "region without clusters" $region
  }
  if {$registers > 0 && $reach > $limit} {
    failure "register beyond reach" [format "%s: %s at %.1f um from a complete cluster, limit %.1f um" \
      $region [dict get $data farthest] [expr {min($reach, 99999.0)}] $limit]
  }
  lappend region_lines [format "%-13s %9d %8d %8d %10s %8.1f  %s" $region $registers [dict get $data clusters] $whole \
    [expr {$registers > 0 ? [format %.1f [expr {min($reach, 99999.0)}]] : "-"}] $limit [dict get $data farthest]]
}

# Area
if {$area > $spare_budget_um2} {
  failure "spare area over budget" [format "%.1f um2 in %d cells, budget %.1f um2" $area $cells $spare_budget_um2]
}

# Report and spare list
set report [open $::env(REPORT) w]
puts $report "$level spare cells in $def"
puts $report ""
puts $report "Regions (reach: farthest register to the centroid of its nearest complete cluster)"
puts $report [format "%-13s %9s %8s %8s %10s %8s  %s" region registers clusters complete reach_um limit_um "farthest register"]
foreach line $region_lines {
  puts $report $line
}
puts $report ""
puts $report "Registers outside every region, taken to the nearest: [llength $outside]"
foreach line $outside {
  puts $report "  $line"
}
puts $report ""
puts $report [format "Spare area: %.1f um2 in %d cells, budget %.1f um2" $area $cells $spare_budget_um2]
puts $report ""

# Change, spares left and reach after it
set change_lines {}
if {$change_file ne ""} {
  set base_note [expr {$base_def eq "" ? "spares not compared with a base" : "spares compared with $base_def"}]
  puts $report "Change $change_file: $operations operations, [llength $pin_lines] pins named,\
    [dict size $named_pins] of them on [dict size $named_spares] spares, [dict size $used] spares used, $base_note"
  puts $report ""
  puts $report "Named pins"
  puts $report [format "%-48s %-28s %-28s %s" pin "change file" layout verdict]
  foreach line [lsort -dictionary -index 0 $pin_lines] {
    puts $report [format "%-48s %-28s %-28s %s" {*}$line]
  }
  puts $report ""

  puts $report "Spares left after the change"
  puts $report [format "%-13s %-6s %6s %6s %6s" region type held used left]
  dict for {region data} $regions {
    set short {}
    set last {}
    dict for {type spec} $mix {
      set key [list $region $type]
      set count [expr {[dict exists $held $key] ? [dict get $held $key] : 0}]
      set gone [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
      puts $report [format "%-13s %-6s %6d %6d %6d" $region $type $count $gone [expr {$count - $gone}]]
      if {$gone > 0} {
        lappend short "$type [expr {$count - $gone}] of $count"
      }
      if {$gone > 0 && $gone == $count} {
        lappend last $type
      }
    }
    dict set regions $region short $short
    dict set regions $region last $last
  }
  puts $report ""

  puts $report "Regions after the change (reach: farthest register to the centroid of its nearest cluster that still holds the whole mix unused)"
  puts $report [format "%-13s %9s %8s %8s %10s %8s %7s  %s" region registers clusters complete reach_um limit_um beyond "farthest register"]
  dict for {region data} $regions {
    set whole_after 0
    for {set cluster [dict get $data first]} {$cluster < [dict get $data first] + [dict get $data clusters]} {incr cluster} {
      if {[dict exists $clusters $cluster complete_after]} {
        incr whole_after [dict get $clusters $cluster complete_after]
      }
    }
    set registers [dict get $data registers]
    set reach [dict get $data reach_after]
    set reach [expr {$registers == 0 ? "-" : ($reach >= 1e12 ? "none" : [format %.1f $reach])}]
    puts $report [format "%-13s %9d %8d %8d %10s %8.1f %7d  %s" $region $registers [dict get $data clusters] $whole_after \
      $reach [dict get $data limit] [dict get $data beyond_after] [dict get $data farthest_after]]
    set short [expr {[llength [dict get $data short]] ? "spares left [join [dict get $data short] {, }]" : "no spare used"}]
    lappend change_lines [format "%s: %s %s after %s, %s, %d of %d clusters complete, reach %s um, %d registers beyond %.1f um" \
      $check $level $region $change_name $short $whole_after [dict get $data clusters] $reach \
      [dict get $data beyond_after] [dict get $data limit]]
    foreach type [dict get $data last] {
      lappend change_lines "$check: $level $region has used its last spare $type, none is left in the region"
    }
  }
  puts $report ""

  puts $report "Clusters with used spares"
  dict for {cluster data} $clusters {
    set names [lsort -dictionary [lmap entry $spares {
      if {[dict get $entry cluster] != $cluster || ![dict exists $used [dict get $entry name]]} continue
      dict get $entry name
    }]]
    if {[llength $names] > 0} {
      puts $report [format "%-7s %-13s %s" [dict get $data label] [dict get $data region] [join $names {, }]]
    }
  }
  puts $report ""

  # Registers that lost their nearest complete cluster, farthest first
  set displaced [lsort -real -decreasing -index 6 [lmap row $reach_rows {
    if {[lindex $row 5] eq [lindex $row 7]} continue
    set row
  }]]
  puts $report "Registers whose nearest complete cluster is used by the change: [llength $displaced], the farthest 20"
  puts $report [format "%-48s %-13s %9s %-7s %9s %-7s" register region base_um cluster after_um cluster]
  foreach row [lrange $displaced 0 19] {
    lassign $row name region x y reach nearest reach_after nearest_after
    puts $report [format "%-48s %-13s %9.1f %-7s %9s %-7s" $name $region $reach $nearest \
      [expr {$reach_after >= 1e12 ? "none" : [format %.1f $reach_after]}] $nearest_after]
  }
  puts $report ""

  if {[optional_env REACH_CSV] ne ""} {
    set reach_csv [open $::env(REACH_CSV) w]
    puts $reach_csv "register,region,x_um,y_um,reach_um,cluster,reach_after_um,cluster_after"
    foreach row $reach_rows {
      lassign $row name region x y reach nearest reach_after nearest_after
      puts $reach_csv [format "%s,%s,%.3f,%.3f,%.1f,%s,%s,%s" $name $region $x $y $reach $nearest \
        [expr {$reach_after >= 1e12 ? "none" : [format %.1f $reach_after]}] $nearest_after]
    }
    close $reach_csv
  }
}
puts $report "Clusters"
puts $report [format "%-7s %-13s %8s %8s %5s  %-8s  %s" cluster region x_um y_um cells complete types]
dict for {cluster data} $clusters {
  set centroid [dict get $data centroid]
  set place [expr {[llength $centroid] ? [format "%8.2f %8.2f" {*}$centroid] : [format "%8s %8s" - -]}]
  set types [join [lmap {type number} [dict get $data held] {list $type $number}] ", "]
  puts $report [format "%-7s %-13s %s %5d  %-8s  %s" [dict get $data label] [dict get $data region] $place \
    [dict get $data cells] [expr {[dict get $data complete] ? "PASS" : "FAIL"}] $types]
}
puts $report ""
puts $report "Spares"
set csv [open $::env(CSV) w]
if {$change_file eq ""} {
  puts $report [format "%-22s %-6s %-22s %9s %9s %-6s %-7s %s" name type cell x_um y_um orient cluster region]
  puts $csv "name,type,cell,x_um,y_um,orientation,cluster,region"
} else {
  puts $report [format "%-22s %-6s %-22s %9s %9s %-6s %-7s %-13s %s" name type cell x_um y_um orient cluster region used]
  puts $csv "name,type,cell,x_um,y_um,orientation,cluster,region,used,change"
}
foreach entry [lsort -dictionary -index 3 $spares] {
  set fields [list [dict get $entry name] [dict get $entry type] [dict get $entry cell] [dict get $entry x] \
    [dict get $entry y] [dict get $entry orient] [format c%02d [dict get $entry cluster]] [dict get $entry region]]
  if {$change_file eq ""} {
    puts $report [format "%-22s %-6s %-22s %9.3f %9.3f %-6s %-7s %s" {*}$fields]
    puts $csv [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" {*}$fields]
  } else {
    set is_used [dict exists $used [dict get $entry name]]
    puts $report [format "%-22s %-6s %-22s %9.3f %9.3f %-6s %-7s %-13s %s" {*}$fields [expr {$is_used ? "yes" : "no"}]]
    puts $csv [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s" {*}$fields [expr {$is_used ? "yes" : "no"}] \
      [expr {$is_used ? $change_name : ""}]]
  }
}
close $csv
puts $report ""

# Verdict
dict for {region data} $regions {
  set registers [dict get $data registers]
  set reach [expr {$registers > 0 ? [format %.1f [expr {min([dict get $data reach], 99999.0)}]] : "-"}]
  puts [format "%s: %s %s, %d registers, %d of %d clusters complete, reach %s um, limit %.1f um" \
    $check $level $region $registers [dict get $data whole] [dict get $data clusters] $reach [dict get $data limit]]
}
puts [format "%s: %s spare area %.1f um2 in %d cells, budget %.1f um2" $check $level $area $cells $spare_budget_um2]
puts "$check: $level [llength $outside] registers outside every region, taken to the nearest"
if {$change_file ne ""} {
  puts "$check: $level change $change_file, $operations operations, [dict size $named_pins] spare pins named, [dict size $used] spares used"
  foreach line $change_lines {
    puts $line
  }
}
foreach line $failures {
  puts $report $line
  puts $line
}
if {[llength $failures] > 0} {
  set verdict "$check: FAIL $level, [llength $failures] failures"
} elseif {$change_file eq ""} {
  set verdict [format "%s: PASS %s, %d spares in %d clusters, every input tied, reach and area within limits" \
    $check $level [llength $spares] $clusters_total]
} else {
  set verdict [format "%s: PASS %s with %s, %d spares in %d clusters, %d used as the change file says, every other input tied, reach and area of the base within limits" \
    $check $level $change_name [llength $spares] $clusters_total [dict size $used]]
}
puts $report $verdict
close $report
puts $verdict
if {[llength $failures] > 0} {
  exit 1
}
