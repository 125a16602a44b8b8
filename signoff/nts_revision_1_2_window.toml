# Release 1.2's layout under its own configuration, with the power check read over the
# third schedule's measurement window of the workload run (the specification's section on
# release 2.0 sets the window). It gives release 2.0's power baseline.
include = "signoff/nts_revision_1_2.toml"

[power]
from_ns = 28416.308
to_ns = 29558.708
