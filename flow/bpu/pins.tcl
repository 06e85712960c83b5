set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set hub_width $::env(HUB_WIDTH)
set hub_west [expr {($die_width - $hub_width) / 2}]
set hub_east [expr {($die_width + $hub_width) / 2}]
set hub_centre [expr {$die_width / 2}]

# strips above and below the partition row, as macros.tcl places it
set table_height [ord::dbu_to_microns [[[ord::get_db] findMaster bpu_table] getHeight]]
set strip_height [expr {($die_height - $table_height) / 2}]

proc ports_named {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# ports spread evenly from one point to another along an edge, on that layer's tracks
proc place_along {block ports edge layer from to} {
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set grid [$tracks getGridX]
  } else {
    set grid [$tracks getGridY]
  }
  set step [expr {($to - $from) / [llength $ports]}]
  set die [$block getDieArea]
  set index 0
  foreach port $ports {
    set along [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $step}]]
    set nearest [lindex $grid 0]
    foreach track $grid {
      if {abs($track - $along) < abs($nearest - $along)} {
        set nearest $track
      }
    }
    set along [ord::dbu_to_microns $nearest]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# fetch request and prediction over the hub, in the middle third of the north edge
if {$hub_west < $die_width / 3 || $hub_east > 2 * $die_width / 3} {
  error "the hub reaches outside the middle third of the north edge"
}
set request [ports_named $block {req_valid req_ready req_addr* req_id* req_wrap req_mask*}]
set prediction [ports_named $block {pred_*}]
place_along $block $request north M5 [expr {$hub_west + 1}] $hub_centre
place_along $block $prediction north M5 $hub_centre [expr {$hub_east - 1}]

# update and redirect on the west edge, level with the south strip
set update [ports_named $block {upd_* rdr_*}]
place_along $block $update west M4 2 [expr {$strip_height - 2}]

# register interface on the east edge, level with the north strip
set register [ports_named $block {axi_awvalid axi_awready axi_awaddr* axi_awprot* axi_wvalid axi_wready axi_wdata* axi_wstrb* axi_bvalid axi_bready axi_bresp* axi_arvalid axi_arready axi_araddr* axi_arprot* axi_rvalid axi_rready axi_rdata* axi_rresp*}]
place_along $block $register east M4 [expr {$die_height - $strip_height + 2}] [expr {$die_height - 2}]

# clocks, resets and scan on the east edge, level with the south strip
set control [ports_named $block {clk axi_clk rst_n axi_aresetn scan_*}]
place_along $block $control east M4 2 [expr {$strip_height - 2}]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
