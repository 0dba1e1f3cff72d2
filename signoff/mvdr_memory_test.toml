# power and static IR drop of the memory test, beside the workload's: the same design and limits, with the march
# of one test on good memories as the workload (run mbist with +power, window from the FIGURE lines it prints)
include = ["signoff/mvdr.toml"]
name = "mvdr_memory_test"

[power]
workload = "test=mbist +power"
from_ns = "march_start_ns"
to_ns = "march_end_ns"
