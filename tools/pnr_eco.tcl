# opens, dead ends and loops in the metal after the ECO
set wiring_faults [check_wiring]
