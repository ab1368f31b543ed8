# Partition obstructions shown to the global router as routing obstructions
#
# The global router takes a layer whose default via is longer than 0.8 of its track pitch for a transition
# layer, and halves its capacity over every macro obstruction on the layer below, to leave the detailed
# router room for wide vias. On ASAP7 that is M7 (VIA78 is 54 nm long on a 64 nm pitch), so over each
# partition, whose abstract obstructs M6 whole, the top's global route counted 4 of the 9 M7 tracks of a
# cell. No M6-to-M7 via can be placed over a partition, so the rule only takes tracks away there. A routing
# obstruction of the same outline blocks M6 alike and is not counted by the rule.
#
# Where a level names layers in obstruction_as_blockage, each partition is swapped, for the global route
# alone, to a copy of its abstract without the obstructions on those layers (a Liberty copy of the same arcs
# comes with it), and a routing obstruction of the same outline stands in on each. Both are undone before
# the detailed route, which sees the abstracts as they are. The copies are written to the build folder.

proc obstruction_copy_name {name} {
  return ${name}_grt
}

# a Liberty copy of a partition's view for one corner, read into that corner
proc read_obstruction_copy_liberty {corner} {
  if {![info exists ::obstruction_as_blockage]} return
  file mkdir $::results/grt
  foreach name $::partitions {
    set copy [obstruction_copy_name $name]
    set file [open build/$name/views/${name}_$corner.lib]
    set text [read $file]
    close $file
    if {![regsub {library\s*\(\s*"?([^)"]+)"?\s*\)} $text "library (${copy}_$corner)" text] ||
        ![regsub "cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text "cell (\"$copy\")" text]} {
      utl::error FLW 100 "no library or cell $name in build/$name/views/${name}_$corner.lib"
    }
    set path $::results/grt/${copy}_$corner.lib
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    read_liberty -corner $corner $path
  }
}

# a LEF copy of each partition's abstract without the obstructions on the named layers
proc read_obstruction_copy_lef {} {
  file mkdir $::results/grt
  foreach name $::partitions {
    set copy [obstruction_copy_name $name]
    if {[[ord::get_db] findMaster $copy] ne "NULL"} continue
    set file [open build/$name/views/$name.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obs 0
    set skip 0
    set dropped 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in $::obstruction_as_blockage}]
        incr dropped $skip
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
      }
      if {!$skip} {
        lappend kept $line
      }
    }
    if {$dropped != [llength $::obstruction_as_blockage]} {
      utl::error FLW 101 "the abstract of $name has $dropped of the obstruction layers $::obstruction_as_blockage"
    }
    set text [join $kept \n]
    regsub -all "\\m$name\\M" $text $copy text
    set path $::results/grt/$copy.lef
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    read_lef -library $path
  }
}

# swap each partition to its copy and block the named layers by routing obstructions
proc obstructions_to_blockages {} {
  if {![info exists ::obstruction_as_blockage]} return
  read_obstruction_copy_lef
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::blockages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name ni $::partitions} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    foreach obs [$master getObstructions] {
      set layer [$obs getTechLayer]
      if {[$layer getName] ni $::obstruction_as_blockage} continue
      lassign [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] x1 y1 x2 y2
      switch [$inst getOrient] {
        R0 {}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] \
            x1 x2 y1 y2
        }
        default {utl::error FLW 102 "[$inst getName]: orientation [$inst getOrient] not handled"}
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      lappend ::blockages [odb::dbObstruction_create $block $layer \
        [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
    $inst swapMaster [$db findMaster [obstruction_copy_name $name]]
  }
  utl::info FLW 103 "[llength $::blockages] partition obstructions on $::obstruction_as_blockage as routing obstructions"
}

# the abstracts back, the routing obstructions and the copies gone
proc blockages_to_obstructions {} {
  if {![info exists ::obstruction_as_blockage]} return
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach name $::partitions {
      if {[[$inst getMaster] getName] eq [obstruction_copy_name $name]} {
        $inst swapMaster [$db findMaster $name]
      }
    }
  }
  foreach obstruction $::blockages {
    odb::dbObstruction_destroy $obstruction
  }
  set ::blockages {}
  # the copies leave the database, so that no later stage or view sees them
  foreach name $::partitions {
    set lib [$db findLib [obstruction_copy_name $name]]
    if {$lib ne "NULL"} {
      odb::dbLib_destroy $lib
    }
  }
}
