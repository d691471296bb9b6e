# Each spare cluster is too small to see in a picture of the whole block, so
# its centre gets a white cross.
proc mark_spare_clusters {size} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_c\d+)_} [$inst getName] - cluster]} {
            set box [$inst getBBox]
            dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    if {[dict size $clusters] == 0} {
        error "no spare cell in the layout"
    }
    dict for {cluster corners} $clusters {
        set xs {}
        set ys {}
        foreach {x1 y1 x2 y2} $corners {
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
        set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
        set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        add_label -position [list $x $y] -color white -size $size "+"
    }
    puts "marked [dict size $clusters] spare clusters"
}
