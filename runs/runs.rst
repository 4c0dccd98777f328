==========
Run table
==========

Each run that decided something is listed below, with its record. Slack is setup at SS and hold
at FF unless the stage has ideal clocks (hold then at FF before the tree). Placement figures rest on
estimated parasitics. Area is standard-cell area without taps and macros.

====  ==============  =========  ===================  =========  =========  =========  ========  ====  ==========
Run   Level           Commit     Stage reached        WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC   Area (um2)
====  ==============  =========  ===================  =========  =========  =========  ========  ====  ==========
P01   bank_partition  2a62625    synthesis            --         --         --         --        --    2,600
P02   bank_partition  2a62625    placement (array)    -68.5      -2,305     --         --        --    --
P03   bank_partition  d102aac    placement            +16.2      0          -6.3       0         --    2,739
P04   bank_partition  fc8c7b5    GDS, sign-off        +7.8       0          +12.3      0         0     2,901
T01   keokuk_fg       fc8c7b5    placement            -98.0      -287.3     -22.7      0 strip   --    4,643
T02   keokuk_fg       66feab9    global route         +0.1       0          -6.6       0         --    --
T03   keokuk_fg       20f2687    GDS, sign-off part   -16.4      -139.3     +5.8       0         --    --
T04   keokuk_fg       20f2687    global route (plan)  -24.8 cts  -68.2      --         stopped   --    --
T05   both            0c479eb    GDS (rebuild)        -16.4      -139.3     +5.8       0         --    --
T06   keokuk_fg       466e7e3    GDS, ECO, sign-off   +7.3       0          +4.5       0         0     --
T07   keokuk_fg       466e7e3    global route trial   +7.3       0          +15.0      0         --    --
T08   keokuk_fg       f501884    global route trial   -70.2      -2,412     --         0         --    --
T09   keokuk_fg       bdaf1d2    GDS, ECO, sign-off   +2.0       0          +3.8       0         0     --
T10   keokuk_fg       7147b48    routed trial         -58.8      --         -23.9      0         --    --
P05   bank_partition  de3f3bc    sign-off (rebuilt)   +7.8       0          +12.3      0         0     2,901
T11   keokuk_fg       98c9bd7    GDS, ECO, sign-off   +10.9      0          -7.6       0         0     --
R1    both            eee4feb    release, sign-off    +10.6      0          +6.2       0         0     5,842
R2    both            f47b88e    rebuild, sign-off    +11.5      0          +10.7      0         0     5,843
R3    both            5fa6356    rebuild, sign-off    +11.2      0          +13.7      0         0     5,847
R4    keokuk_fg       c6e4020    first ECO pass       +11.3      0          +4.0       0         --    --
R5    both            12be451    rebuild, sign-off    +10.8      0          +12.6      0         0     --
R5    keokuk_fg       12be451    slew ECO, sign-off   +10.8      0          +14.8      0         0     --
R6    both            edc3fcf    rebuild, sign-off    +12.3      0          +14.9      0         0     5,783
R7    keokuk_fg       a37408a    global route trial   --         --         --         2 (fail)  --    --
R8    both            7676526    corridor, sign-off   +12.3      0          +14.9      0         0     5,784
R9    both            661c012    stopped in ECO       --         --         --         0         --    --
R10   both            55ef561    release, sign-off    +12.3      0          +14.9      0         0     5,784
R11   both            ce2968a    sign-off, window     +10.9      0          +14.8      0         0     5,869
R12   keokuk_fg       ad0989e    flavour, sign-off    +8.4       0          +11.2      0         0     5,869
R13   both            c3882f9    rebuild, sign-off    +13.2      0          +15.3      0         0     5,869
R14   keokuk_fg       a6f43f5    flavour, sign-off    +13.2      0          +15.3      0         0     5,869
====  ==============  =========  ===================  =========  =========  =========  ========  ====  ==========

Records: v01_mutant_survivors.rst, p01_partition_first_synthesis.rst, p02_partition_booth.rst, p03_partition_booth_slvt.rst,
p04_partition_routed_signoff.rst, t01_top_first_placement.rst, t02_top_cts_global_route.rst, t03_top_routed.rst, t04_bus_plan_stations.rst,
t05_top_rebuilt.rst, t06_top_flow_fixes_eco.rst, t07_column_channel_layers.rst, t08_middle_station_anchor.rst,
t09_top_stations_held.rst, t10_margin_layers.rst, t11_final_station_balanced_branch.rst,
c01_flow_checks_supply.rst, r1_release_1_0.rst, r2_full_rebuild.rst, r3_full_rebuild.rst,
r4_top_derate_channels.rst, r5_trunk_rebuild.rst, r6_port_budgets.rst (with the trial R7),
r8_corridor_clock_trim.rst (with R9 and the trials of the corridor stage), r10_release_1_1.rst (with a probe of the global route on R8's build), r11_w1_scan_mend.rst (R11 and R12, with a run of the scan rule on commit ced4ec2), r13_margin_flavour.rst, r14_port_window_fast.rst. Run P05 is recorded in the T11 record, and the
second and third ECO passes on T11 there too. R1 to R8 figures are those of the top; the partition
repeated P05 in R1 to R3 and R5, R4 took R3's partition and R6 and R8 took R5's. R9 built the
partition from RTL (SIGNOFF PASS, P05's figures) and was stopped in the top's first ECO pass; its
routed top before the ECO is the same database as R6's. R10, Release 1.1, built both levels from RTL in an empty build, and every database of the top came out the same as R6's and R8's. Two trials of the ECO on R1's routed top are recorded with R2. R11 built the partition from RTL (P05's figures) and the top from synthesis after the W1 fix and the scan mend; its top missed the clock window in flat timing (22.5 ps). R12 ran R11's last ECO stage again with the port window step. R13 is one ``make signoff`` from an empty build at commit c3882f9 (started at 5730c19, whose partition inputs are the same), with the margin step in the flavour stage; its partition and its top through the corridor stage are R11's databases. R14 ran the top's flavour stage again in a copy of R13's build, with the port window moving only the late end, and its top is the one signed off.
