# sram input repeaters
# Every SRAM's address, enable and BIST control nets are driven from a buffer of that macro's own at its
# pin edge, so that repair cannot hang several macros on one distant buffer and break their 0.595 ns
# slew limit. The nets from the buffers to the pins are dont_touch, which keeps the buffers through the
# later repairs and the ECO. The buffers themselves are left free, because hold repair stops with
# RSZ-3009 where every load of a net is a dont_touch cell, instead of skipping the net.
# Write data nets get such a buffer too where their driver is placed more than data_reach from the
# pin. The second release run had two write-data pins of the derandomizer's upper macro at 0.70 and
# 0.63 ns of slew at slow (limit 0.60), each driven by a repair buffer 557 and 721 um away. Within
# 100 um the wire adds about 20 fF (Metal2 and Metal3 at about 0.2 fF/um) to the pin's own load, which
# the placed driver and repair can carry, so nearer drivers keep their nets and their setup margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeater_cell sg13g2_buf_2
set repeater_pins {^[AB]_(BIST_)?(ADDR\[[0-9]+\]|MEN|WEN|REN)$|^[AB]_BIST_EN$}
set data_pins {^[AB]_(BIST_)?DIN\[[0-9]+\]$}
set data_reach 100.0
set sram_repeater_count 0
set sram_data_repeater_count 0

foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set box [$macro getBBox]

  # pins by net
  set groups [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {![regexp $repeater_pins [$mterm getName]] && ![regexp $data_pins [$mterm getName]]} {
      continue
    }
    set iterm [$macro findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [$net getId] $iterm
  }

  dict for {net_id iterms} $groups {
    set net [[lindex $iterms 0] getNet]

    # Tie cells are left on their pins, since a constant has no slew to repair.
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set constant 1
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set constant 0
      }
    }
    if {$constant} {
      continue
    }

    # write data: only nets whose driver is beyond the reach (a net that also reaches an address or
    # control pin of this macro is always buffered)
    set data 1
    foreach iterm $iterms {
      if {[regexp $repeater_pins [[$iterm getMTerm] getName]]} {
        set data 0
      }
    }
    if {$data} {
      set reach [expr {$data_reach * $dbu}]
      set near 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lassign [lrange [$other getAvgXY] 1 2] dx dy
          foreach iterm $iterms {
            lassign [lrange [$iterm getAvgXY] 1 2] px py
            if {abs($dx - $px) + abs($dy - $py) <= $reach} {
              set near 1
            }
          }
        }
      }
      if {$near} {
        continue
      }
    }

    # pin edge
    set x_sum 0
    set y_sum 0
    set pins {}
    foreach iterm $iterms {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {round($x_sum / double([llength $iterms]))}]
    set y [expr {round($y_sum / double([llength $iterms]))}]
    set gap [expr {round($macro_halo * $dbu + $row_height / 2.0)}]
    set edges [dict create \
      south [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      north [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
      west [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      east [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
    set nearest [lindex [lsort -integer -index 0 [dict values $edges]] 0]
    set location [list [ord::dbu_to_microns [lindex $nearest 1]] [ord::dbu_to_microns [lindex $nearest 2]]]

    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $pins -location $location \
      -buffer_name sram_repeater_ -net_name sram_repeater_net_]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    incr sram_repeater_count
    incr sram_data_repeater_count $data
  }
}
puts "sram input repeaters: $sram_repeater_count, of them on write data: $sram_data_repeater_count"
detailed_placement
