# MEASUREMENTS
# laypnr times the flat block in about half a minute where sta takes several,
# and reads the final DEF files as well.
MEASURE_TIMER = laypnr -threads $(THREADS) -no_splash -exit
MEASURE_LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
