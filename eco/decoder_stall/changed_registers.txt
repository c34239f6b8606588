# Released registers whose next-state logic the patch changes
u_bridge\.read_hold\[\d+\]\$.*
