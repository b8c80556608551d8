# The planted faults of the design review's uncovered rows, each of which a new case catches
[[fault]]
patch = "tests/faults/m0_bypass.patch"
fails = "bench:run/case=short_rows,collisions,overhang"

[[fault]]
patch = "tests/faults/above_read.patch"
fails = "bench:run/case=short_rows,collisions,overhang"

[[fault]]
patch = "tests/faults/above_padding.patch"
fails = "bench:run/case=short_rows,collisions,overhang"

[[fault]]
patch = "tests/faults/update_one_cycle.patch"
fails = "bench:run/case=labels,features"

[[fault]]
patch = "tests/faults/update_three_cycle.patch"
fails = "bench:run/case=labels,features"

[[fault]]
patch = "tests/faults/transfer_gate.patch"
fails = "bench:run/case=ratio,handshake"
