# routing layers by level; M1 holds the cell pins and rails, M8 and M9 carry power only
set signal_layers(anomaly_slice) M2-M6
set signal_layers(anomaly_detector) M2-M7
set clock_layers(anomaly_slice) M4-M6
set clock_layers(anomaly_detector) M4-M7
