# Settings that break the targets: a denser start, signals on M8, and power on M9 alone

set core_utilization 0.60
set max_signal_layer M8
set power_layers {M9}
