# Top scan swap and the tiles' chains on scan ports 0 to 11

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 2_pdn
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Tile t, chain j runs between scan_in and scan_out 3t + j. Where the netlist
# left a tile's scan pins open or tied, they are joined to those ports here.
set block [ord::get_db_block]
foreach tile [instances_of mce_tile {u_tile([0-9]+)}] number {0 1 2 3} {
  foreach name {scan_en test_mode} {
    set pin [$tile findITerm $name]
    set net [[$block findBTerm $name] getNet]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
  }
  for {set chain 0} {$chain < 3} {incr chain} {
    set index [expr {3 * $number + $chain}]
    set pin [$tile findITerm "scan_in\[$chain\]"]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
    set pin [$tile findITerm "scan_out\[$chain\]"]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[$pin getNet] ne $net} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      $pin disconnect
      $pin connect $net
    }
  }
}

save_stage 3_scan
