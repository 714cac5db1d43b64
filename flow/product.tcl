# Product and build folder

# kura_fcrx unless the build names its derivative
set ::design [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : "kura_fcrx"}]
set ::flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# The derivative's top wraps kura_fcrx, so its units sit one level down, under this instance.
set ::core_prefix [expr {[info exists ::env(CORE_PREFIX)] ? $::env(CORE_PREFIX) : ""}]
set ::core_path [expr {$::core_prefix eq "" ? "" : "$::core_prefix."}]

# an instance's name below the wrapper, as kura_fcrx names it
proc core_name {name} {
    if {$::core_prefix ne ""} {
        regsub "^$::core_prefix\\\\?\\." $name {} name
    }
    return $name
}

# Settings are kura_fcrx's, and a product's own folder may add to them after each file.
set ::settings_overlay [expr {[info exists ::env(SETTINGS_OVERLAY)] ? $::env(SETTINGS_OVERLAY) : ""}]

proc source_settings {args} {
    foreach name $args {
        uplevel #0 [list source flow/settings/$name.tcl]
        if {$::settings_overlay ne "" && [file exists $::settings_overlay/$name.tcl]} {
            uplevel #0 [list source $::settings_overlay/$name.tcl]
        }
    }
}

# sign-off's configuration and run folder of the product
set ::signoff_name [expr {[info exists ::env(SIGNOFF_NAME)] ? $::env(SIGNOFF_NAME) : "kura_fcrx_900ps_compact"}]
