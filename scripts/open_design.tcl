# Database, Liberty and parasitics for the project's timing and power checks

proc check_fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

# Database and the kit's Liberty at one corner (SS, TT or FF)
proc open_design {check database corner} {
    if {![file exists $database]} {
        check_fail $check "$database does not exist"
    }
    read_db $database

    # We read the releases that the platform names, since the folder also holds a newer SIMPLE file at FF.
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend files $folder/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$release
        }
    }
    foreach file [concat $files $folder/fakeram_256x64.lib $folder/fakeram_256x128.lib] {
        if {![file exists $file]} {
            check_fail $check "$file does not exist"
        }
        read_liberty $file
    }

    # Every cell but taps, fill and decoupling cells needs a timing and power model. The kit's decaps
    # have no Liberty.
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    dict for {master count} $masters {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[get_lib_cells -quiet */$master] eq ""} {
            check_fail $check "no Liberty for $count instances of $master"
        }
    }
}

# Parasitics
# We take the sign-off run's extraction when it is newer than the database, then the flow's own beside
# the database, and otherwise estimate from placement, which the report then says.
proc read_parasitics {database corner} {
    set folder build/signoff/cloister_srp/parasitics
    if {[info exists ::env(CHECK_PARASITICS)]} {
        set folder $::env(CHECK_PARASITICS)
    }
    set found ""
    foreach spef [list $folder/$corner.spef [file rootname $database].spef] {
        if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
            set found $spef
            break
        }
    }
    if {$found ne ""} {
        set divider [open $found]
        while {[gets $divider line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S)} $line -> character]} {
                sta::set_path_divider $character
                break
            }
        }
        close $divider
        read_spef $found
        return "parasitics from $found"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    return "parasitics estimated from placement, since no extraction is newer than the database"
}
