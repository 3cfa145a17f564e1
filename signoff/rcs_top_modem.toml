# Power at the modem's rate: the release configuration with the modem-paced run as the workload,
# judged over one whole subframe period after the first (specification, FFT timing)
include = ["signoff/rcs_top.toml"]

[power]
workload = "+test=modem +pace=modem"
from_ns = "modem_window_start_ns"
to_ns = "modem_window_end_ns"
