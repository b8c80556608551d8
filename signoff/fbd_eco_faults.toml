# The planted faults of the M3 write skip in the ECO levels (design review R4-11)
[[fault]]
patch = "tests/faults/skip_unread.patch"
fails = "bench:run/case=short_rows,collisions,overhang"

[[fault]]
patch = "tests/faults/skip_bit0.patch"
fails = "bench:run/case=labels,features"

[[fault]]
patch = "tests/faults/skip_reset.patch"
fails = "bench:run/case=resets,reset_word0"
