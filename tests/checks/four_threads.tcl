# Check run on four threads

# Hold the thread count at four whatever the kit asks, so that self-tests running
# beside other jobs stay within their share of the machine.
rename set_thread_count ::kit_set_thread_count
proc set_thread_count {count} {
    ::kit_set_thread_count 4
}
set_thread_count 4

source $::env(CHECK_SCRIPT)
