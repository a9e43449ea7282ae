# ============================================================================
# reve_settings.mk : revision E's period and layout settings
# ============================================================================

REVE_PERIOD := 0.666

# Clock tree buffers in SLVT, for a shallower tree with less derated delay
# on each branch, the stage gates in SLVT for their enable setup, scan
# chains that follow the clock gates, so that a scan input sees no skew
# between gated branches, and the test input nets repaired at global route
# with a margin, since the SE pins of the parser's gates at 666 ps came out
# 5% over the slew limit at SS
REVE_SETTINGS := SCAN_ORDER=gate \
                 CLOCK_GATE_VT=SL \
                 TEST_NET_SLEW_MARGIN=15 \
                 CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_SL \
                 CTS_BUFFERS="BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL"
