#!/bin/sh
# Register fanout \
[ $# -eq 1 ] || { echo "usage: $0 ODB" >&2; exit 2; }; \
FANOUT_ODB="$1" exec openroad -no_init -no_splash -exit "$0"

# Count the loads of every register output through buffers and inverters on a placed
# database. Each load that is not a buffer or an inverter counts once, and so does
# every output port and every pin of a macro or hardened block. Antenna diodes are no
# load of the logic and count for nothing: the specification counts on the placed
# database, which has none, and on a routed database 20 diodes of the route's antenna
# repair took one register from 15 loads to 35.
set limit 24
set odb $::env(FANOUT_ODB)
if {![file readable $odb]} {
  puts "FAIL cannot read $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $odb holds no design"
  exit 1
}

# Buffers and inverters pass the count on to their own loads
proc passes_through {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]
}

# Count the end loads of a net
proc end_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {![passes_through $master]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [end_loads [$output getNet]]
      }
    }
  }
  return $count
}

# Walk every register output. Clock gates drive clock nets, which the tree builder
# buffers, so they are left out.
puts "Counting register fanout in $odb"
set results {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend results [list [end_loads [$iterm getNet]] "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
if {$registers == 0} {
  puts "FAIL no registers found"
  exit 1
}
set results [lsort -integer -decreasing -index 0 $results]

# Report the worst and every register over the limit
puts "Worst 20 of $registers registers:"
foreach entry [lrange $results 0 19] {
  puts [format "  %4d  %s" {*}$entry]
}
set over [lmap entry $results {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
foreach entry $over {
  puts [format "OVER %4d  %s" {*}$entry]
}

# A reset tree register reaches its reset pins through the gate that holds the reset
# inactive in scan shift, so count its loads behind that gate as well.
set leaves 0
foreach inst [$block getInsts] {
  if {![regexp {g_copy\[\d+\]\.copy_q} [string map {\\ {}} [$inst getName]]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  incr leaves
  set q [$inst findITerm Q]
  foreach iterm [[$q getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$gate getMaster] isSequential]} {
      continue
    }
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads [end_loads [$output getNet]]
        set name "[$inst getName] through [$gate getName]"
        puts [format "  %4d  %s" $loads $name]
        if {$loads > $limit} {
          lappend over [list $loads $name]
          puts [format "OVER %4d  %s" $loads $name]
        }
      }
    }
  }
}
puts "$leaves reset tree registers counted behind their scan hold-off gate"

if {[llength $over]} {
  puts "FAIL [llength $over] register outputs drive more than $limit loads"
  exit 1
}
puts "PASS every register output drives at most $limit loads"
exit 0
