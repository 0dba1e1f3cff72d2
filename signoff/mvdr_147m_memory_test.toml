# power and static IR drop of the memory test at the 147.456 MHz grade's clock, as signoff/mvdr_memory_test.toml
# takes them at the product's
include = ["signoff/mvdr_147m.toml"]
name = "mvdr_147m_memory_test"

[power]
workload = "test=mbist +power"
from_ns = "march_start_ns"
to_ns = "march_end_ns"
