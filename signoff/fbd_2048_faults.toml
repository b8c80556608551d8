# Planted faults of the 2,048-pixel level
[[fault]]
patch = "tests/faults_2048/beat_bit9.patch"
fails = "bench:run/case=columns"

[[fault]]
patch = "tests/faults_2048/m5_max_column.patch"
fails = "bench:run/case=columns"

[[fault]]
patch = "tests/faults_2048/record_max_column.patch"
fails = "bench:run/case=columns"

[[fault]]
patch = "tests/faults_2048/read_address_bit9.patch"
fails = "bench:run/case=workload"

# The M3 write skip's faults of the ECO levels, on the level's paths
[[fault]]
patch = "tests/faults_2048/skip_unread.patch"
fails = "bench:run/case=short_rows"

[[fault]]
patch = "tests/faults_2048/skip_bit0.patch"
fails = "bench:run/case=columns"

[[fault]]
patch = "tests/faults_2048/skip_reset.patch"
fails = "bench:run/case=resets"
