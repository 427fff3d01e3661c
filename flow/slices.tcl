# Bit-sliced registers of the DFT and lane pipelines

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Columns
# Each row gives the column, its distance from the core's west edge in um, the register pattern and how a
# match finds its place. Patterns see the flat instance name without escapes. Port registers sit at their
# pin: "pin FORMAT" builds the pin name from the captures, "pins LIST" takes it from the list by the
# captured bit, and "sample" maps a bit of a polarization's port vector to its in_data pin. DFT stage registers ("dft STAGE WIDTH", WIDTH bits per element) go to the band of the beam
# that their element feeds, lane registers ("lane PARTS") to the band of their lane's beam. Inside a band
# the bits run south to north as at the pins: H before V, I before Q, LSB first.
set ::slice_columns {
  R1_tag   0.5 {^u_ingress\.r1_tag\[(\d+)\]}
               {pins {in_subband[0] in_subband[1] in_subband[2] in_subband[3] in_carrier[0] in_carrier[1]
                      in_panel in_symbol[0] in_symbol[1] in_symbol[2] in_symbol[3] in_slot}}
  R1_valid 0.5 {^u_ingress\.r1_valid(?:\$_|$)}                          {pin in_valid}
  R1       0.5 {^u_ingress\.r1_sample_(h|v)\[(\d+)\]}                  sample
  R8_tag   0.5 {^(?:u_egress\.)?(bs_(?:valid|slot|panel|symbol\[\d\]|carrier\[\d\]|subband\[\d\]))(?:\$_|$)}
               {pin %s}
  R8       0.5 {^(?:u_egress\.)?bs_data\[(\d+)\]}                      {pin bs_data[%s]}
  report   0.5 {^(?:u_selector\.)?(rpt_data\[\d+\]|rpt_valid)(?:\$_|$)} {pin %s}
  R2       4.0 {^u_dft_(h|v)\.stage2_(re|im)\[(\d+)\]}                 {dft R2 18}
  R3       8.5 {^u_dft_(h|v)\.stage3_(sum|carry)_(re|im)\[(\d+)\]}     {dft R3 33}
  R4      13.0 {^u_dft_(h|v)\.stage4_(re|im)\[(\d+)\]}                 {dft R4 33}
  R5      17.5 {^u_dft_(h|v)\.stage5_(re|im)\[(\d+)\]}                 {dft R5 34}
  R6      22.0 {^u_dft_(h|v)\.stage6_(re|im)\[(\d+)\]}                 {dft R6 35}
  R7      26.5 {^u_dft_(h|v)\.out_beam\[(\d+)\]}                       {dft R7 32}
  L1      31.0 {^g_lane\[(\d+)\]\.u_lane\.stage_l1_(hi|hq|vi|vq)\[(\d+)\]}
               {lane {hi hq vi vq}}
  L2      35.0 {^g_lane\[(\d+)\]\.u_lane\.stage_l2_(\w\w_\w\w)\[(\d+)\]}
               {lane {hi_hi hq_hq hi_vi hq_vq hq_vi hi_vq vi_vi vq_vq}}
  L3      40.0 {^g_lane\[(\d+)\]\.u_lane\.stage_l3_(rhh|rhv_re|rhv_im|rvv)\[(\d+)\]}
               {lane {rhh rhv_re rhv_im rvv}}
}

# Band of the beam that each element of a DFT stage feeds, by element
# The butterflies run in decimation in frequency, so position p of stages 2 to 5 becomes beam
# bitreverse(p). Stages 6 and 7 are held in beam order.
set ::beam_band {
  R2 {0 4 2 6 1 5 3 7}
  R3 {0 4 2 6 1 5 3 7}
  R4 {0 4 2 6 1 5 3 7}
  R5 {0 4 2 6 1 5 3 7}
  R6 {0 1 2 3 4 5 6 7}
  R7 {0 1 2 3 4 5 6 7}
}

# Beam of each lane, as in the RTL (beam 4 is dropped first, then beam 3)
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    incr lane_count
  }
}
set ::lane_beam [dict get {8 {0 1 2 3 4 5 6 7} 7 {0 1 2 3 5 6 7} 6 {0 1 2 5 6 7}} $lane_count]

proc pin_y {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
    utl::error FLW 931 "Port $name has no pin."
  }
  set box [$term getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Bands from the west pins
# Band k spans the pins of in_data[64k +: 64] and bs_data[64k +: 64].
set ::band_range {}
for {set band 0} {$band < 8} {incr band} {
  dict set ::band_range $band [list [pin_y $block "in_data\[[expr {64 * $band}]\]"] \
    [pin_y $block "bs_data\[[expr {64 * $band + 63}]\]"]]
}

# Registers by column
# A match gives a pin, or a band and a sort key. Registers of one band and column are spread evenly over
# the band in key order.
proc slice_plan {block} {
  set plan {}
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    foreach {column offset pattern rule} $::slice_columns {
      set match [regexp -inline $pattern $plain]
      if {$match eq {}} {
        continue
      }
      set captures [lrange $match 1 end]
      switch [lindex $rule 0] {
        pin {
          set pin [format [lindex $rule 1] {*}$captures]
          dict set plan $name [list $column $offset pin $pin [pin_y $block $pin]]
        }
        pins {
          set pin [lindex $rule 1 [lindex $captures 0]]
          dict set plan $name [list $column $offset pin $pin [pin_y $block $pin]]
        }
        sample {
          lassign $captures polarization bit
          set pin [format {in_data[%d]} [expr {64 * ($bit / 32) + 32 * ($polarization eq "v") + $bit % 32}]]
          dict set plan $name [list $column $offset pin $pin [pin_y $block $pin]]
        }
        dft {
          set width [lindex $rule 2]
          set bit [lindex $captures end]
          set band [lindex [dict get $::beam_band [lindex $rule 1]] [expr {$bit / $width}]]
          set component [expr {"im" in $captures}]
          set vector [expr {"carry" in $captures}]
          set key [list [expr {[lindex $captures 0] eq "v"}] $component [expr {$bit % $width}] $vector]
          dict lappend members [list $column $band] [list $key $name $offset]
        }
        lane {
          lassign $captures lane part bit
          set band [lindex $::lane_beam $lane]
          set key [list [lsearch -exact [lindex $rule 1] $part] $bit]
          dict lappend members [list $column $band] [list $key $name $offset]
        }
      }
      break
    }
  }
  dict for {slot entries} $members {
    lassign $slot column band
    lassign [dict get $::band_range $band] low high
    set entries [lsort -command compare_keys $entries]
    set count [llength $entries]
    set index 0
    foreach entry $entries {
      lassign $entry key name offset
      set y [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
      dict set plan $name [list $column $offset band $band $y $index]
      incr index
    }
  }
  return $plan
}

proc compare_keys {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

# Widest master of a cell's drive family (SDFHx1 to SDFHx4 in every threshold flavor)
proc family_width {master} {
  set family [regsub {_ASAP7_75t_\w+$} [regsub {x\d+(p\d+)?_} [$master getName] {x*_}] {_ASAP7_75t_*}]
  set widest [$master getWidth]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[string match $family [$other getName]]} {
        set widest [expr {max($widest, [$other getWidth])}]
      }
    }
  }
  return $widest
}

# Placement
# Each register goes to the row under its height, on the first free site at or east of its column, and is
# held FIRM so that global placement fills the logic in around it. A register keeps room for the widest
# cell of its family on its east side: the resizer upsizes held cells in place, and the detailed placer
# stops on two held cells that then overlap (DPL-0033).
proc place_slices {block plan core_left} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reserve {}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $site [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set first_row [lindex [lsort -integer [dict keys $rows]] 0]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set placed 0
  dict for {name entry} $plan {
    lassign $entry column offset kind where y
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![dict exists $reserve [$master getName]]} {
      dict set reserve [$master getName] [family_width $master]
    }
    set room [dict get $reserve [$master getName]]
    set row_y [expr {$first_row + int(floor(($y * $dbu - $first_row) / $row_height)) * $row_height}]
    if {![dict exists $rows $row_y]} {
      utl::error FLW 932 "No row at [expr {$row_y / double($dbu)}] um for $name."
    }
    set target [expr {round(($core_left + $offset) * $dbu)}]
    set location {}
    foreach segment [lsort -integer -index 0 [dict get $rows $row_y]] {
      lassign $segment left right site orient
      set x [expr {max($left, $left + int(ceil(($target - $left) / double($site))) * $site)}]
      while {$x + $room <= $right && $x - $target < 8 * $dbu} {
        set clash 0
        if {[dict exists $taken $row_y]} {
          foreach span [dict get $taken $row_y] {
            if {$x < [lindex $span 1] && $x + $room > [lindex $span 0]} {
              set clash 1
              set x [expr {$left + int(ceil(([lindex $span 1] - $left) / double($site))) * $site}]
              break
            }
          }
        }
        if {!$clash} {
          set location [list $x $orient]
          break
        }
      }
      if {$location ne {}} {
        break
      }
    }
    if {$location eq {}} {
      utl::error FLW 933 "No free site within 8 um of column $column for $name."
    }
    lassign $location x orient
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + $room}]]
    incr placed
  }
  return $placed
}

set slice_plan [slice_plan $block]
foreach {column offset pattern rule} $::slice_columns {
  set count 0
  dict for {name entry} $slice_plan {
    if {[lindex $entry 0] eq $column} {
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 934 "Column $column: no register matches $pattern."
  }
  utl::info FLW 935 "Column $column: $count registers."
}
if {![info exists ::slices_check_only]} {
  utl::info FLW 936 "Placed [place_slices $block $slice_plan $core_left] slice registers."
}
