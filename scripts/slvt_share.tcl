proc fail {message} {
  puts "SLVT FAIL: $message"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: slvt_share.tcl LIMIT_PCT DEF..."
}
set limit [lindex $argv 0]
set verdict PASS

foreach def [lrange $argv 1 end] {
  if {[catch {open $def r} channel]} {
    fail "cannot read $def"
  }

  # COMPONENTS SECTION
  # Taps, fill and decap carry no logic and macros have no flavour, so only logic cells of the kit are counted.
  set inside 0
  set declared -1
  set seen 0
  set counted 0
  set slvt 0
  set skipped 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
      continue
    }
    incr seen
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavour]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr skipped
      continue
    }
    incr counted
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  close $channel

  if {$declared < 0} {
    fail "$def has no COMPONENTS section"
  }
  if {$seen != $declared} {
    fail "$def declares $declared components and lists $seen"
  }
  if {$counted == 0} {
    fail "$def has no logic cells of the kit"
  }

  set share [expr {100.0 * $slvt / $counted}]
  set status [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "%-4s %-50s slvt %6d of %6d logic cells = %5.2f %% (limit %s %%), %d taps, fill and decap left out" \
          $status $def $slvt $counted $share $limit $skipped]
}

if {$verdict ne "PASS"} {
  fail "SLVT share over $limit % at some level"
}
puts "SLVT PASS"
