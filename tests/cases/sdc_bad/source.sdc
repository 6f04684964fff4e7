# ----------------------------------------------------------------------------
# source.sdc : written file that sources the original instead
# ----------------------------------------------------------------------------

source tests/cases/sdc_bad/original.sdc
