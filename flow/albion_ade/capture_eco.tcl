# Each reset synchronizer's clears get one delay cell. The slowest of the
# kit's delay cells adds about 40 to 50 ps at FF on these nets, against
# removal misses of up to 17 ps and a margin of 10 ps (run record Scan
# capture mode).
set design(reset_synchronizers) {rst_n u_core_reset ring_rst_n u_ring_reset}
set design(reset_clear_pin) RESETN
set design(capture_delay_cell) HB4xp67_ASAP7_75t_R
set design(capture_eco_window) 2.0
set design(capture_removal_margin) 10
