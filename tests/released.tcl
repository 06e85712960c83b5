set record runs/signoff.csv

# release 1.1
# A released folder must hold exactly its released files. Builds are relative to the build folder.
dict set releases 1.1 folders {rtl eco/b1}
dict set releases 1.1 sources {
  rtl eco/b0.tcl eco/b1
  designs/bpu.json designs/bpu_b1.json designs/bpu_table.json
  constraints/bpu_func.sdc constraints/bpu_func_b0.sdc constraints/bpu_shift.sdc constraints/bpu_shift_b0.sdc
  constraints/bpu_table_func.sdc constraints/bpu_table_shift.sdc
  flow/bpu/config.mk flow/bpu/route.mk flow/bpu_table/config.mk
  signoff/bpu.toml signoff/bpu_b0.toml signoff/bpu_b1.toml signoff/bpu_table.toml
}
dict set releases 1.1 levels {bpu_table bpu bpu_b0 bpu_b1}
dict set releases 1.1 builds {
  bpu_table/synth/bpu_table.v bpu/synth/bpu.v bpu_b1/synth/bpu.v
  bpu_table/orfs/results/asap7/bpu_table/base/6_final.def
  bpu/orfs/results/asap7/bpu/base/6_final.def
  bpu_b0/orfs/results/asap7/bpu/base/6_final.def
  bpu_b1/orfs/results/asap7/bpu/base/6_final.def
}

# release 1.2
# The six levels' builds and sign-off runs read these files. The makefiles and the synthesis and
# router hooks in tools/ are left out, because later revisions extend them with targets and options
# of their own. The build checksums hold what they produce. The grade's patch folder is empty.
dict set releases 1.2 folders {rtl eco/b1 eco/1080}
dict set releases 1.2 sources {
  rtl eco/b0.tcl eco/b1 eco/b1.tcl eco/1080
  model/bpu_ref_pkg.sv
  tb/bpu_tb.sv tb/bpu_tb_checks.sv tb/bpu_tb_pkg.sv tb/bpu_tb_tests.sv
  tb/cells/ICGx4_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
  designs/bpu.json designs/bpu_b1.json designs/bpu_table.json designs/bpu_1080.json designs/bpu_table_1080.json
  constraints/bpu_func.sdc constraints/bpu_func_b0.sdc constraints/bpu_shift.sdc constraints/bpu_shift_b0.sdc
  constraints/bpu_table_func.sdc constraints/bpu_table_shift.sdc
  constraints/bpu_1080_func.sdc constraints/bpu_table_1080_func.sdc
  flow/bpu_table/config.mk
  flow/scripts/bpu_table_macros.tcl flow/scripts/bpu_table_pdn.tcl flow/scripts/bpu_table_pins.tcl
  flow/scripts/bpu_table_post_cts.tcl flow/scripts/bpu_table_rc.tcl flow/scripts/bpu_table_scan_stitch.tcl
  flow/scripts/bpu_table_scan_swap.tcl
  flow/bpu/config.mk flow/bpu/route.mk
  flow/bpu/clock_balance.tcl flow/bpu/clock_pads.tcl flow/bpu/clock_trim.tcl flow/bpu/clock_trunk.tcl
  flow/bpu/final_rc.tcl flow/bpu/macros.tcl flow/bpu/pdn.tcl flow/bpu/pins.tcl flow/bpu/post_cts.tcl
  flow/bpu/rc.tcl flow/bpu/regions.tcl flow/bpu/scan_stitch.tcl
  flow/bpu_table_1080/config.mk flow/bpu_table_1080/pins.tcl
  flow/bpu_1080/config.mk flow/bpu_1080/route.mk flow/bpu_1080/pins.tcl flow/bpu_1080/def_pins.tcl
  signoff/bpu.toml signoff/bpu_b0.toml signoff/bpu_b1.toml signoff/bpu_table.toml
  signoff/bpu_table_1080.toml signoff/bpu_1080.toml
  signoff/bpu.limits.toml signoff/bpu_b0.limits.toml signoff/bpu_b1.limits.toml signoff/bpu_table.limits.toml
  signoff/bpu_table_1080.limits.toml signoff/bpu_1080.limits.toml
}
dict set releases 1.2 levels {bpu_table bpu bpu_b0 bpu_b1 bpu_table_1080 bpu_1080}
dict set releases 1.2 builds {
  bpu_table/synth/bpu_table.v bpu/synth/bpu.v bpu_b1/synth/bpu.v
  bpu_table_1080/synth/bpu_table.v bpu_1080/synth/bpu.v
  bpu_table/orfs/results/asap7/bpu_table/base/6_final.def
  bpu/orfs/results/asap7/bpu/base/6_final.def
  bpu_b0/orfs/results/asap7/bpu/base/6_final.def
  bpu_b1/orfs/results/asap7/bpu/base/6_final.def
  bpu_table_1080/orfs/results/asap7/bpu_table/base/6_final.def
  bpu_1080/orfs/results/asap7/bpu/base/6_final.def
}

# release 1.3
# Revision C0 at both levels: the spare ECO, the spare plan that it reads, the partition's and the top's
# designs, constraints, flow settings and sign-off settings, and the bench that the sign-off runs. C1 was
# not signed off in release 1.3 and is not held. The build checksums hold the two C0 layouts.
dict set releases 1.3 folders {rtl eco/b1}
dict set releases 1.3 sources {
  rtl eco/b1 eco/c0.tcl flow/spare_regions.tcl
  model/bpu_ref_pkg.sv
  tb/bpu_tb.sv tb/bpu_tb_checks.sv tb/bpu_tb_pkg.sv tb/bpu_tb_tests.sv
  tb/cells/ICGx4_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
  designs/bpu_table_c0.json designs/bpu_b1.json
  constraints/bpu_func_b0.sdc constraints/bpu_shift_b0.sdc constraints/bpu_table_func.sdc constraints/bpu_table_shift.sdc
  flow/bpu_table/config.mk flow/bpu/config.mk
  signoff/bpu_table_c0.toml signoff/bpu_table_c0.limits.toml signoff/bpu_c0.toml signoff/bpu_c0.limits.toml
}
dict set releases 1.3 levels {bpu_table_c0 bpu_c0}
dict set releases 1.3 builds {
  bpu_table_c0/orfs/results/asap7/bpu_table/base/6_final.def
  bpu_c0/orfs/results/asap7/bpu/base/6_final.def
}

# release 1.4
# Revision C1, the metal-only fix on the C0 top: its patches to the RTL, model and bench, the fix and its
# select, the C1 design, and its sign-off settings, with the C0 sources that it is built on. The build
# checksums hold C1's synthesized netlist, its synthesized select and its final layout.
dict set releases 1.4 folders {rtl eco/b1 eco/c1}
dict set releases 1.4 sources {
  rtl eco/b1 eco/c1 eco/c0.tcl eco/c1.tcl eco/c1_allocate.sv eco/c1_allocate.sdc flow/spare_regions.tcl
  model/bpu_ref_pkg.sv
  tb/bpu_tb.sv tb/bpu_tb_checks.sv tb/bpu_tb_pkg.sv tb/bpu_tb_tests.sv
  tb/cells/ICGx4_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
  designs/bpu_c1.json designs/bpu_b1.json
  constraints/bpu_func_b0.sdc constraints/bpu_shift_b0.sdc
  flow/bpu/config.mk
  signoff/bpu_c1.toml signoff/bpu_c1.limits.toml
}
dict set releases 1.4 levels {bpu_c1}
dict set releases 1.4 builds {
  bpu_c1/synth/bpu.v bpu_c1/patch/bpu_c1_allocate.v
  bpu_c1/orfs/results/asap7/bpu/base/6_final.def
}

# release 1.5
# Revision D0 at both levels: D0's patch over C1's, its designs, the partition's and the top's flow
# settings and hooks with the released scripts that they read, the spare ECO, the bench that the
# sign-off runs, and the sign-off settings. The build checksums hold both synthesized netlists and both
# final layouts, the partition's with its spares.
dict set releases 1.5 folders {rtl eco/b1 eco/c1 eco/d0}
dict set releases 1.5 sources {
  rtl eco/b1 eco/c1 eco/d0 eco/spares.tcl flow/spare_regions.tcl
  model/bpu_ref_pkg.sv
  tb/bpu_tb.sv tb/bpu_tb_checks.sv tb/bpu_tb_pkg.sv tb/bpu_tb_tests.sv
  tb/cells/ICGx4_ASAP7_75t_R.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
  designs/bpu_table_d0.json designs/bpu_d0.json
  constraints/bpu_func_b0.sdc constraints/bpu_shift_b0.sdc constraints/bpu_table_func.sdc constraints/bpu_table_shift.sdc
  flow/bpu_table/config.mk
  flow/scripts/bpu_table_macros.tcl flow/scripts/bpu_table_pdn.tcl flow/scripts/bpu_table_pins.tcl
  flow/scripts/bpu_table_post_cts.tcl flow/scripts/bpu_table_rc.tcl flow/scripts/bpu_table_scan_swap.tcl
  flow/bpu_table_d0/config.mk flow/bpu_table_d0/clock_tree.tcl flow/bpu_table_d0/scan_stitch.tcl
  flow/bpu/macros.tcl flow/bpu/pdn.tcl flow/bpu/regions.tcl flow/bpu/rc.tcl flow/bpu/final_rc.tcl flow/bpu/clock_pads.tcl
  flow/bpu_1080/pins.tcl flow/bpu_1080/def_pins.tcl
  flow/bpu_d0/config.mk flow/bpu_d0/route.mk flow/bpu_d0/post_cts.tcl flow/bpu_d0/clock_trunk.tcl
  flow/bpu_d0/clock_balance.tcl flow/bpu_d0/clock_trim.tcl flow/bpu_d0/clock_gates.tcl flow/bpu_d0/scan_stitch.tcl
  signoff/bpu_table_d0.toml signoff/bpu_table_d0.limits.toml signoff/bpu_d0.toml signoff/bpu_d0.limits.toml
}
dict set releases 1.5 levels {bpu_table_d0 bpu_d0}
dict set releases 1.5 builds {
  bpu_table_d0/synth/bpu_table.v bpu_d0/synth/bpu.v
  bpu_table_d0/spares/orfs/results/asap7/bpu_table/base/6_final.def
  bpu_d0/orfs/results/asap7/bpu/base/6_final.def
}

# D0 was changed after release 1.5: its response valids, its shift constraints, its planted faults, its
# readys in a core reset and the hub's spare plan. Its patch, bench runs, designs, sign-off settings,
# spare ECO, record rows and top build in the checkout are no longer release 1.5's, so they are checked in
# the release's commit and the release's D0 top is built from that commit. The partition's netlist and
# layout are unchanged and stay checked in the build.
dict set releases 1.5 superseded {
  since 6032a1a
  sources {eco/d0 eco/spares.tcl designs/bpu_table_d0.json designs/bpu_d0.json signoff/bpu_table_d0.toml signoff/bpu_d0.toml}
  levels {bpu_table_d0 bpu_d0}
  builds {bpu_d0/synth/bpu.v bpu_d0/orfs/results/asap7/bpu/base/6_final.def}
}
# A line that holds a date or a time of day is left out of a build file's checksum, so that a tool
# that stamps its output does not fail the check. The released files hold none.
set stamp {(19|20)[0-9][0-9][-/][01][0-9][-/][0-3][0-9]|[0-2][0-9]:[0-5][0-9]:[0-5][0-9]|(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec) +[0-3]?[0-9]}

proc checksum {data} {
  lindex [exec sha256sum << $data] 0
}

proc commit_checksum {commit path} {
  lindex [exec git show $commit:$path | sha256sum] 0
}

proc file_checksum {path} {
  lindex [exec sha256sum $path] 0
}

proc build_checksum {path} {
  global stamp
  if {![file isfile $path]} {
    error "no file $path"
  }
  # grep exits 1 when no line matches
  if {[catch {exec grep -c -E $stamp $path} stamped options]} {
    if {[lrange [dict get $options -errorcode] 0 0] ne "CHILDSTATUS" || [lindex [dict get $options -errorcode] 2] != 1} {
      error "cannot read $path: $stamped"
    }
    set stamped 0
  }
  if {$stamped == 0} {
    return [list [file_checksum $path] 0]
  }
  list [lindex [exec grep -v -E $stamp $path | sha256sum] 0] $stamped
}

proc record_rows {text level} {
  set rows {}
  foreach line [split $text \n] {
    if {[lindex [split $line ,] 0] eq $level} {
      lappend rows $line
    }
  }
  return $rows
}

proc lines {text} {
  lsearch -all -inline -not -exact [split $text \n] ""
}

# a path of a superseded source, a file or a folder's file
proc superseded_source {path} {
  global superseded_sources
  foreach name $superseded_sources {
    if {$path eq $name || [string match $name/* $path]} {
      return 1
    }
  }
  return 0
}

proc usage {} {
  puts "usage: tclsh tests/released.tcl write RELEASE COMMIT RELEASE_BUILD | check RELEASE SUMS ROOT BUILD"
  exit 1
}

lassign $argv command release
if {$command eq "superseded-levels"} {
  dict for {name items} $releases {
    if {[dict exists $items superseded]} {
      puts [dict get $items superseded levels]
    }
  }
  exit 0
}
if {![dict exists $releases $release]} {
  usage
}
set superseded {}
dict with releases $release {}
set superseded_sources [expr {[dict exists $superseded sources] ? [dict get $superseded sources] : {}}]
set superseded_levels [expr {[dict exists $superseded levels] ? [dict get $superseded levels] : {}}]
set superseded_builds [expr {[dict exists $superseded builds] ? [dict get $superseded builds] : {}}]

switch $command {
  write {
    if {[llength $argv] != 4} usage
    lassign [lrange $argv 2 end] commit release_build
    set commit [exec git rev-parse --short $commit]
    puts "# generated by tests/released.tcl write $release $commit $release_build; never edit by hand"
    puts "# source PATH SHA256: files of commit $commit, every file of a folder listed"
    puts "# record LEVEL ROWS SHA256: that level's rows of $record at $commit, in file order"
    puts "# build PATH SHA256 STAMPED: the clean release build of $commit, less STAMPED time-stamped lines"
    foreach source $sources {
      set paths [lines [exec git ls-tree -r --name-only $commit -- $source]]
      if {$source ni $folders && $paths ne [list $source]} {
        error "$source is not a file of $commit"
      }
      foreach path $paths {
        puts [list source $path [commit_checksum $commit $path]]
      }
    }
    set text [exec git show $commit:$record]
    foreach level $levels {
      set rows [record_rows $text $level]
      if {![llength $rows]} {
        error "$record has no row of $level at $commit"
      }
      puts [list record $level [llength $rows] [checksum [join $rows \n]]]
    }
    foreach path $builds {
      lassign [build_checksum $release_build/$path] sum stamped
      puts [list build $path $sum $stamped]
    }
  }

  check {
    if {[llength $argv] != 5} usage
    lassign [lrange $argv 2 end] sums_file root build
    set expected {}
    set source_files {}
    set commit ""
    set source [open $sums_file]
    foreach line [split [read $source] \n] {
      if {[string match "# generated by tests/released.tcl write *" $line]} {
        set commit [lindex $line 6]
      }
      if {$line eq "" || [string match "#*" $line]} continue
      switch [lindex $line 0] {
        source { dict set expected source [lindex $line 1] [lindex $line 2]; lappend source_files [lindex $line 1] }
        record { dict set expected record [lindex $line 1] [lrange $line 2 3] }
        build { dict set expected build [lindex $line 1] [lindex $line 2] }
        default { puts "released: unparsed line in $sums_file: $line"; exit 1 }
      }
    }
    close $source
    foreach kind {source record build} {
      if {![dict exists $expected $kind]} {
        puts "released: $sums_file has no $kind line"
        exit 1
      }
    }
    if {[llength $superseded] && [catch {exec git rev-parse --verify --quiet $commit^{commit}}]} {
      puts "released: no release commit '$commit' in the header of $sums_file"
      exit 1
    }
    set misses 0
    proc miss {text} {
      global misses
      puts "FAIL $text"
      incr misses
    }

    # sources, and no file added to a released folder
    set found {}
    foreach name $sources {
      if {$name in $folders} {
        if {[file isdirectory $root/$name]} {
          foreach file [lines [exec find $root/$name -type f]] {
            lappend found [string range $file [string length $root/] end]
          }
        }
      } elseif {[file exists $root/$name]} {
        lappend found $name
      }
    }
    set changed {}
    foreach path [lsort -unique [concat $found $source_files]] {
      if {[superseded_source $path]} {
        if {$path ni $source_files} {
          lappend changed $path
        } elseif {[commit_checksum $commit $path] ne [dict get $expected source $path]} {
          miss "source $path of commit $commit differs from release $release"
        } elseif {$path ni $found || [file_checksum $root/$path] ne [dict get $expected source $path]} {
          lappend changed $path
        }
      } elseif {$path ni $source_files} {
        miss "source $path is new in a released folder"
      } elseif {$path ni $found} {
        miss "source $path is missing"
      } elseif {[file_checksum $root/$path] ne [dict get $expected source $path]} {
        miss "source $path differs from release $release"
      }
    }
    puts "sources: [llength $source_files] files of release $release checked"
    if {[llength $superseded_sources]} {
      puts "superseded since [dict get $superseded since]: [join $superseded_sources {, }] checked in commit $commit\
        ([llength $changed] changed in $root: [join $changed {, }])"
    }

    # released rows of the sign-off record
    if {![file isfile $root/$record]} {
      miss "no $record"
      set text ""
    } else {
      set file [open $root/$record]
      set text [read -nonewline $file]
      close $file
    }
    dict for {level figures} [dict get $expected record] {
      lassign $figures count sum
      if {$level in $superseded_levels} {
        set rows [record_rows [exec git show $commit:$record] $level]
      } else {
        set rows [record_rows $text $level]
      }
      if {[llength $rows] != $count || [checksum [join $rows \n]] ne $sum} {
        miss "record rows of $level differ from release $release ([llength $rows] rows, $count released)"
      }
    }
    puts "record: rows of [dict size [dict get $expected record]] levels of release $release checked"

    # netlists and final DEFs of a release build
    set checked 0
    dict for {path sum} [dict get $expected build] {
      if {$path in $superseded_builds} {
        puts "superseded: build $path not checked, since the checkout builds it as changed since [dict get $superseded since]"
        continue
      }
      if {![file isfile $build/$path]} {
        miss "build $path is missing"
        continue
      }
      lassign [build_checksum $build/$path] found_sum stamped
      incr checked
      if {$found_sum ne $sum} {
        miss "build $path differs from the release $release build"
      } elseif {$stamped} {
        puts "note: $stamped time-stamped lines of $path left out"
      }
    }
    puts "builds: $checked of [dict size [dict get $expected build]] netlists and DEFs of release $release checked in $build"

    if {$misses} {
      puts "RELEASED FAIL: $misses of the listed items differ from release $release"
      exit 1
    }
    puts "RELEASED PASS: sources, record rows and builds as release $release"
  }

  default usage
}
