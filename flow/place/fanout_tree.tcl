# Buffer tree by location for a net of thousands of loads

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {item x y} at the median of its longer side until every
# group holds at most max_loads items
proc split_by_location {items max_loads} {
    if {[llength $items] <= $max_loads} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
        [split_by_location [lrange $sorted $half end] $max_loads]]
}

# Moves the loads of net_name onto buffers placed at the centroids of groups
# of at most max_loads, level by level, until the net itself drives at most
# max_loads. Returns the number of buffers.
proc build_fanout_tree {net_name buffer_master max_loads} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "no master $buffer_master"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "net $net_name drives no cell"
    }

    set level 0
    set buffers 0
    while {[llength $loads] > $max_loads} {
        set items [lmap iterm $loads {concat [list $iterm] [iterm_location $iterm]}]
        set inputs {}
        set index 0
        foreach group [split_by_location $items $max_loads] {
            set name ${net_name}_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach item $group {
                lassign $item iterm load_x load_y
                $iterm disconnect
                $iterm connect $group_net
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $group_net
            set input [$buffer findITerm A]
            $input connect $net
            lappend inputs $input
            incr index
            incr buffers
        }
        set loads $inputs
        incr level
    }
    return $buffers
}
