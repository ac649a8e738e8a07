# Each patch plants a design bug of one review finding into the RTL. The bench alone must catch
# it, so no build is needed.

# R1
[[fault]]
patch = "tests/faults/r1_hold_load_next_group.patch"
fails = "bench:run/test=workload"

# R2
[[fault]]
patch = "tests/faults/r2_standby_write_unlocked.patch"
fails = "bench:run/test=commit_rules"

# R3
[[fault]]
patch = "tests/faults/r3_ndf_onto_ais.patch"
fails = "bench:run/test=commit_rules"

[[fault]]
patch = "tests/faults/r3_commit_before_warm.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/r3_ndf_after_justification.patch"
fails = "bench:run/test=commit_rules"

# R4
[[fault]]
patch = "tests/faults/r4_request_survives_core_reset.patch"
fails = "bench:run/test=workload"

# R5
[[fault]]
patch = "tests/faults/r5_reset_sync_no_bypass.patch"
fails = "bench:run/test=commit_rules"

# S1
[[fault]]
patch = "tests/faults/s1_ndf_on_equal_move.patch"
fails = "bench:run/test=model"

# S2
[[fault]]
patch = "tests/faults/s2_timeout_moves_all.patch"
fails = "bench:run/test=sessions"

# S3
[[fault]]
patch = "tests/faults/s3_j1_previous_pointer.patch"
fails = "bench:run/test=regroom"

# S4
[[fault]]
patch = "tests/faults/s4_act_at_first_sight.patch"
fails = "bench:run/test=model"

# S5
[[fault]]
patch = "tests/faults/s5_no_standby_copy.patch"
fails = "bench:run/test=commit_rules"

# S6
[[fault]]
patch = "tests/faults/s6_no_copy_b_reload.patch"
fails = "bench:run/test=sessions"

[[fault]]
patch = "tests/faults/s6_copy_b_latch_kept.patch"
fails = "bench:run/test=sessions"

# E1
[[fault]]
patch = "tests/faults/e1_irq_enable_ignored.patch"
fails = "bench:run/test=ready_status"

# M2
[[fault]]
patch = "tests/faults/m2_irq_extra_register.patch"
fails = "bench:run/test=ready_status"

# M4
[[fault]]
patch = "tests/faults/m4_lost_ready_event.patch"
fails = "bench:run/test=ready_status"
