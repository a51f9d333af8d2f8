# Top nets that cross a partition edge, with the partition's share joined in

lassign $argv top_spef partition_spef out_spef
set instances [lrange $argv 3 end]

proc fail {message} {
  puts stderr "stitch-spef: FAIL, $message"
  exit 1
}

# SPEF names hold backslashes, so lines are split by regexp, never as lists.
proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

# Header, name map and the nets that keep {name total lines}
proc read_spef_file {path keep} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set header {}
  set names [dict create]
  set nets {}
  set section header
  foreach line $lines {
    switch -glob -- $line {
      {\*NAME_MAP*} { set section names }
      {\*PORTS*} { set section ports }
      {\*D_NET *} {
        set section net
        set net [lrange [words $line] 1 2]
        set body {}
      }
      {\*END*} {
        if {$section eq "net" && [{*}$keep $body]} {
          lappend nets [concat $net [list $body]]
        }
        set section between
      }
      default {
        switch $section {
          header { lappend header $line }
          names {
            if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
              dict set names $key $name
            }
          }
          net { lappend body $line }
        }
      }
    }
  }
  return [list $header $names $nets]
}

proc expand {names token} {
  if {[regexp {^(\*[0-9]+)(:.*)?$} $token -> key rest] && [dict exists $names $key]} {
    return [dict get $names $key]$rest
  }
  return $token
}

proc units {header} {
  return [lsearch -all -inline -regexp $header {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)}]
}

# Partition: nets that reach a port, by port
proc has_port {body} {
  return [expr {[lsearch -glob $body "\\*P *"] >= 0}]
}
lassign [read_spef_file $partition_spef has_port] partition_header partition_names partition_nets
set by_port [dict create]
foreach net $partition_nets {
  foreach line [lindex $net 2] {
    if {[regexp {^\*P (\S+)} $line -> port]} {
      dict set by_port [expand $partition_names $port] $net
    }
  }
}

# Top: nets that reach a partition pin
if {![regexp {\*DESIGN "([^"]+)"} [join $partition_header \n] -> partition_cell]} {
  fail "$partition_spef names no design"
}
proc has_partition_pin {body} {
  return [expr {[lsearch -regexp $body "^\\*I \\S+ \\S+ \\*D $::partition_cell\$"] >= 0}]
}
lassign [read_spef_file $top_spef has_partition_pin] top_header top_names top_nets
if {[units $top_header] ne [units $partition_header]} {
  fail "the two files differ in their units or delimiters"
}
set instance_keys {}
foreach instance $instances {
  set found ""
  dict for {key name} $top_names {
    if {$name eq $instance} {
      set found $key
    }
  }
  if {$found eq ""} {
    fail "$top_spef has no instance $instance"
  }
  lappend instance_keys $found
}

# Partition node as seen from the top: pins and subnodes under the instance
# path, subnodes renumbered onto the top's net, the port on the instance pin
proc partition_node {token instance net_key top_net offset} {
  set name [expand $::partition_names $token]
  if {[regexp {^\*([0-9]+):([0-9]+)$} $token -> key index] && "*$key" eq $net_key} {
    return $top_net:[expr {$offset + $index}]
  }
  if {[string first : $name] >= 0} {
    return $instance/$name
  }
  return $instance:$name
}

# Joined nets
# OpenSTA keeps one parasitic network per flat net, so when the top's SPEF
# and a partition's (read with -path) both hold a net that crosses the edge,
# the pins of one side are left without wire. Each such net is written here
# once, with the partition's share joined at the partition pin.
set out [open $out_spef w]
foreach line $top_header {
  puts $out $line
}
set joined 0
set missing {}
foreach net $top_nets {
  lassign $net top_key total body
  set top_net [expand $top_names $top_key]
  set conn {}
  set caps {}
  set resistors {}
  set ports {}
  set section ""
  foreach line $body {
    set fields [lmap token [words $line] {expand $top_names $token}]
    switch -glob -- [lindex $fields 0] {
      "" {}
      {\*CONN} - {\*CAP} - {\*RES} { set section [lindex $fields 0] }
      {\*I} - {\*P} {
        lappend conn $fields
        lassign [words $line] kind pin
        lappend ports [split $pin :]
      }
      default {
        switch $section {
          *CAP { lappend caps [lrange $fields 1 end] }
          *RES { lappend resistors [lrange $fields 1 end] }
        }
      }
    }
  }

  # Partition share at each partition pin of the net
  foreach pin $ports {
    lassign $pin key port
    set index [lsearch -exact $instance_keys $key]
    if {$index < 0} {
      continue
    }
    set instance [lindex $instances $index]
    set port [expand $partition_names $port]
    if {![dict exists $by_port $port]} {
      lappend missing $instance:$port
      continue
    }
    lassign [dict get $by_port $port] net_key partition_total partition_body
    set total [expr {$total + $partition_total}]
    set offset [expr {($index + 1) * 1000000}]
    set local {}
    foreach line $partition_body {
      if {[regexp {^\*[IP] (\S+)} $line -> node]} {
        lappend local $node
      }
    }
    set section ""
    foreach line $partition_body {
      set fields [words $line]
      switch -glob -- [lindex $fields 0] {
        "" - {\*P} {}
        {\*CONN} - {\*CAP} - {\*RES} { set section [lindex $fields 0] }
        {\*I} {
          set node [partition_node [lindex $fields 1] $instance $net_key $top_net $offset]
          lappend conn [list *I $node {*}[lrange $fields 2 end]]
        }
        default {
          set nodes [lrange $fields 1 end-1]
          set value [lindex $fields end]
          if {$section eq "*CAP" && [llength $nodes] == 2} {
            # Coupling to another net becomes a ground cap, as OpenSTA reads it.
            set own {}
            foreach node $nodes {
              if {$node in $local || [string first $net_key: $node] == 0} {
                lappend own $node
              }
            }
            if {[llength $own] == 0} {
              continue
            }
            set nodes [lrange $own 0 0]
          }
          set nodes [lmap node $nodes {partition_node $node $instance $net_key $top_net $offset}]
          switch $section {
            *CAP { lappend caps [list {*}$nodes $value] }
            *RES { lappend resistors [list {*}$nodes $value] }
          }
        }
      }
    }
    incr joined
  }

  puts $out "\n*D_NET $top_net $total\n*CONN"
  foreach fields $conn {
    puts $out [join $fields]
  }
  puts $out "*CAP"
  set count 0
  foreach fields $caps {
    puts $out "[incr count] [join $fields]"
  }
  puts $out "*RES"
  set count 0
  foreach fields $resistors {
    puts $out "[incr count] [join $fields]"
  }
  puts $out "*END"
}
close $out

puts "stitch-spef: [llength $top_nets] nets, $joined partition pins joined, [llength $missing] without a partition net"
if {[llength $missing] > 0} {
  puts "stitch-spef: no partition net at [lrange $missing 0 9]"
}
if {$joined == 0} {
  fail "no net of $top_spef reaches a partition pin"
}
