# ROUTER THREADS
# The detailed route runs on ROUTE_CORES threads, so that it repeats exactly whatever NUM_CORES the other stages use.
set_thread_count $::env(ROUTE_CORES)
