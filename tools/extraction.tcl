# EXTRACTION ENGINE
# The router's default engine reads the kit's OpenRCX rules otherwise than OpenRCX, which
# sign-off runs: it keeps coupling to neighbours beyond the minimum spacing, where the
# kit's tables give none. On release 2.0's routed top it gave the clock nets 8% and the
# signal nets 3% more capacitance than sign-off (run C2). The engine of commit e6c046fa
# reads the tables as OpenRCX does and came within 1% on both.
set_extraction_version e6c046fa
