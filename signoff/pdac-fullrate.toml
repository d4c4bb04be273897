# A variant of pdac.toml whose power and static IR drop are taken over the full-rate capture window
# of the workload run (the FIGURE lines full_start_ns and full_end_ns that the bench prints), in
# place of the whole workload. make pdac-ir-fullrate runs it with --only power,ir.
include = "signoff/pdac.toml"

[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"
