# Timing corners and modes

# Source after flow/kit.tcl, which reads the slow views. The fast views are read beside
# them and each scene takes its own set. The memories have typical views only, which
# serve both scenes under the derate that the constraints put on them. A session that
# sets corner_scenes first gets only the corners it names (the typical one, tt, is for
# reports alone). One that sets corner_modes reads the constraints of those modes here
# and gets a scene for each mode and corner, named MODE_CORNER.
if {![info exists corner_scenes]} {
    set corner_scenes {ss ff}
}
set slow_libs {}
set typical_libs {}
set fast_libs {}
foreach group {INVBUF_LVT_@_nldm_220122.lib.gz SIMPLE_LVT_@_nldm_211120.lib.gz AO_LVT_@_nldm_211120.lib.gz
               OA_LVT_@_nldm_211120.lib.gz SEQ_LVT_@_nldm_220123.lib
               INVBUF_SLVT_@_nldm_220122.lib.gz SIMPLE_SLVT_@_nldm_211120.lib.gz AO_SLVT_@_nldm_211120.lib.gz
               OA_SLVT_@_nldm_211120.lib.gz} {
    lappend slow_libs $kit/lib/NLDM/asap7sc7p5t_[string map {@ SS} $group]
    lappend typical_libs $kit/lib/NLDM/asap7sc7p5t_[string map {@ TT} $group]
    lappend fast_libs $kit/lib/NLDM/asap7sc7p5t_[string map {@ FF} $group]
}
foreach memory $memories {
    lappend slow_libs $kit/lib/NLDM/$memory.lib
    lappend typical_libs $kit/lib/NLDM/$memory.lib
    lappend fast_libs $kit/lib/NLDM/$memory.lib
}

set scene_libs [dict create ss $slow_libs tt $typical_libs ff $fast_libs]
foreach scene $corner_scenes {
    foreach lib [dict get $scene_libs $scene] {
        if {$lib ni $slow_libs} {
            read_liberty $lib
        }
    }
}

set timing_scenes {}
if {[info exists corner_modes]} {
    # the scenes stand before the constraints, which measure the clock tree in them
    foreach mode $corner_modes {
        set_mode $mode
        foreach scene $corner_scenes {
            define_scene ${mode}_$scene -mode $mode -liberty [dict get $scene_libs $scene]
            lappend timing_scenes ${mode}_$scene
        }
    }
    foreach mode $corner_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
} else {
    foreach scene $corner_scenes {
        define_scene $scene -liberty [dict get $scene_libs $scene]
        lappend timing_scenes $scene
    }
}
