# Power at the sustained workload, for the comparison with the virus
[power]
workload = "test=sustained"
# The same window as the virus's, from the first drained beat to the last accepted one
from_ns = 1033.4
to_ns = 2631.1
