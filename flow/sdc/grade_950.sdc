# Core clock of the 950 MHz grade (ps), read before func.sdc or shift.sdc
set ::core_period 1052
