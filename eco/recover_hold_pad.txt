# Endpoints whose delay cell the recovery's round 6 makes one step longer (eco/recover.tcl).
# Sign-off read these port-input hold paths at 8.0 and 8.4 ps at FF in shift mode on a layout of the
# recovery without round 6 (run 028), against release 1.2's worst of 8.2 ps; the next endpoint read 9.1 ps.
# Each is driven by a hold-fix delay cell with a free site beside it. Names as sign-off prints them.
u_rx_in/u_data.g_group[0].stored[88]$_DFF_P_/D
u_rx_in/u_data.g_group[1].stored[19]$_DFF_P_/D
