# Power at the modem's rate: the release configuration with the modem-paced run as the workload,
# judged over one whole subframe period after the first (specification, FFT timing)
include = ["signoff/rcs_top.toml"]

[power]
workload = "+test=modem +pace=modem"
from_ns = "modem_window_start_ns"
to_ns = "modem_window_end_ns"

# Power and energy over that window
# The window is one subframe period of 1 ms, so 6.81 mW and 6.81 uJ (6,810 nJ) are the same bound.
[[goal]]
figure = "power_mw"
max = 6.81

[[goal]]
figure = "workload_energy_nj"
max = 6810
