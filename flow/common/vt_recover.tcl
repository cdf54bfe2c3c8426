# SLVT recovery

# Share of SLVT among the standard cells, with taps, fill and tie cells left out
proc slvt_count { } {
  set total 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
    set name [$master getName]
    if { ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] } { continue }
    incr total
    if { $flavour eq "SL" } { incr fast }
  }
  return [list $fast $total]
}

# Worst setup slack at the outputs of a cell
proc cell_slack { inst } {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Take SLVT logic with setup slack back to LVT until the share meets a target
# Clock cells, gates, registers and the cells named in keep hold their threshold. Each round swaps the
# cells with the most slack, then puts back those on paths that fell under
# half the margin, since a path of many swapped cells can lose more than one
# cell's slack.
proc recover_slvt { target margin { keep {} } } {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach name $keep { dict set kept $name 1 }
  for { set round 0 } { $round < 12 } { incr round } {
    lassign [slvt_count] fast total
    set share [expr { double($fast) / $total }]
    puts [format "recover_slvt: round %d, SLVT %d of %d cells (%.2f%%)" $round $fast $total [expr { 100 * $share }]]
    if { $share <= $target } { return }
    set need [expr { $fast - int(floor($target * $total)) }]

    # Rank the candidates by slack
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] } { continue }
      if { [dict exists $kept [$inst getName]] } { continue }
      set name [$master getName]
      if { ![string match "*_ASAP7_75t_SL" $name] || [string match "ICG*" $name] } { continue }
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { set clock 1 }
      }
      if { $clock } { continue }
      set slow [[ord::get_db] findMaster [regsub {_SL$} $name {_L}]]
      if { $slow eq "NULL" } { continue }
      set slack [cell_slack $inst]
      if { $slack > $margin } {
        lappend candidates [list $slack [$inst getName] [$slow getName] $name]
      }
    }
    if { ![llength $candidates] } {
      puts "recover_slvt: no SLVT cell left with over $margin of slack"
      return
    }

    # Swap the cells with the most slack
    set swapped [dict create]
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr { $need - 1 }]] {
      lassign $candidate slack inst_name slow_name fast_name
      replace_cell $inst_name $slow_name
      dict set swapped $inst_name $fast_name
    }

    # Put back the swapped cells of the paths that fell under half the margin
    set restored 0
    for { set pass 0 } { $pass < 20 } { incr pass } {
      set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -sort_by_slack -slack_max [expr { $margin / 2.0 }]]
      set changed 0
      foreach end $ends {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if { [get_property $pin is_port] } { continue }
          set inst_name [get_full_name [get_property $pin instance]]
          if { [dict exists $swapped $inst_name] } {
            replace_cell $inst_name [dict get $swapped $inst_name]
            dict unset swapped $inst_name
            incr changed
          }
        }
      }
      incr restored $changed
      if { $changed == 0 } { break }
    }
    puts [format "recover_slvt: %d cells to LVT, %d put back, worst setup %.1f" \
      [expr { [dict size $swapped] + $restored }] $restored [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]]
    if { [dict size $swapped] == 0 } { return }
  }
}
