# Power and drop at the virus workload
[power]
workload = "test=virus"
# Both pipes retire and a drain runs from the first drained beat to the last accepted one. Reset, the
# post-reset clear and the last tile's drain lie outside.
from_ns = 391.83
to_ns = 1338.29
