# Top routing

# Antenna diodes on the nets across the tiles' edges
# The tile's abstract has no antenna figures, so the top's router neither
# sees the gates inside a tile that its wires charge nor counts the tile's
# drivers as protection. Each net that ends at a tile input gets a diode
# beside the tile's pin, and each gate that a tile output drives gets one
# beside it, ahead of global routing.
proc ire_edge_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach tile [$block getInsts] {
    if { [[$tile getMaster] getName] != "ire_tile" } {
      continue
    }
    foreach pin [$tile getITerms] {
      set net [$pin getNet]
      if { $net == "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
        continue
      }
      if { [$pin isInputSignal] } {
        set places [list [lrange [$pin getAvgXY] 1 2]]
      } elseif { [$pin isOutputSignal] } {
        set places {}
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
            lappend places [[$load getInst] getLocation]
          }
        }
      } else {
        continue
      }
      foreach place $places {
        set diode [odb::dbInst_create $block $master "ire_edge_diode_$count"]
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  puts "ire_edge_diodes: $count diodes on nets across the tiles' edges"
}
ire_edge_diodes

# Block Metal4 over the SRAMs
# The SRAM's abstract leaves gaps in its Metal4 obstruction between its
# upright supply pins. The routers used them, and the detailed router
# stalled at about 360 shorts against those pins (top run r21).
set block [ord::get_db_block]
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
# Move the repair buffers out of the west fence's margins into the fence.
# The margins along the west edge and over the north BIST pins are kept for
# the port buffers, but repair buffers created after fencing may land there.
# Antenna repair then found no room for its diodes beside them, and its
# legalization failed on six such buffers at the north-west corner
# (DPL-0036, top run r28, first route attempt). Port buffers and clock
# cells stay where they are.
proc ire_join_west_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup west]
  set box [lindex [[$block findRegion west] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst getGroup] != "NULL" || [$inst getPlacementStatus] != "PLACED" ||
         [string match *antenna* [$master getName]] } {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if { $x >= [$box xMax] || ($x >= [$box xMin] && $y >= [$box yMin] && $y < [$box yMax]) } {
      continue
    }
    set keep 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$net getSigType] == "CLOCK" || [llength [$net getBTerms]] > 0 } {
        set keep 1
        break
      }
    }
    if { !$keep } {
      $group addInst $inst
      incr joined
    }
  }
  puts "ire_join_west_fence: $joined cells moved from the west fence's margins into it"
}
ire_join_west_fence
detailed_placement -max_displacement 1000
check_placement
global_connect

# Routing layers, with smaller reserves than placement read
# Metal4 and above carry no cell pin at the top. With 15% of them and 30% of
# Metal2 and Metal3 reserved, the global router left 3,507 tracks of
# overflow with 18-row pin channels (top run r12). With the taller north
# channel, 20% and 10% leave none, and the guides keep room for the
# detailed router, which with 5% and none stalled at about 2,300 shorts over
# the SRAMs' pin edges (top run r19).
source [file join [file dirname [info script]] fastroute.tcl]
set_global_routing_layer_adjustment Metal2-Metal3 0.20
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
