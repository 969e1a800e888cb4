# A sign-off slack far below what the ECO can win back: the stage must stop.
u_part7/scan_in[3] -100.0
