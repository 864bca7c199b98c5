Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow
corner (hold at the fast corner) in ns, area is standard-cell area in um2 and
excludes SRAMs. For a routed top, "GR / extr." gives setup at the slow corner
after the repair at global route and once the routes are extracted at maximum
RC, before the ECO. For the quality cut (rows ``qc-``), it gives setup at
the slow corner once the ECO is routed and extracted, before and after the
repair on those routes. Rows ``r12-`` are the development runs of release 1.2,
whose tile row is its second sign-off run, and its two release runs; rows
``c13-`` are the top's closure runs between them, on the first release run's
placement ("stopped" marks a global route stopped in its extra iterations).
Rows ``a13-`` are the development runs of release 1.3 (``aspect.rst``): its
global-route trials, whose overflow is after 3 extra iterations for trial 1,
and its routed top runs, judged by the timing checks of ``signoff`` alone, so
that their DRC count is not given (``a13-J`` is the ECO and final stages of
319002d on the first release run's routed top); ``r13-release`` is release
1.3's first release run, of e522e2e, and ``r13-release2`` its release run,
of 319002d. Rows ``s14-`` are the first build of release 1.4 with spares,
before and after the top's second ECO round, and rows ``r14-`` its release
runs, of f40191d (stopped in the top's ECO stage), c98abb7 (stopped at the
top's route stage) and 34e87aa, whose tiles are the same (``spares.rst``). Rows
``se-`` time the change of ``scan_en`` (``scan_enable.rst``): ``se-build`` is
the build of fb39c71 timed in the new mode from 9eee5ce, and ``se-release``
the sign-off run of 9eee5ce. Their WNS and hold are those of the main mode,
as in the other rows. A dash marks a figure that the stage does not give or
that the run did not keep.

============  =======  ============  ======  ======  ======  ===============  ========  ===  =======  ========================
Run           Level    Stage         WNS     TNS     Hold    GR / extr.       Overflow  DRC  Area     Record
============  =======  ============  ======  ======  ======  ===============  ========  ===  =======  ========================
trial-synth   pt_tile  synthesis     --      --      --      --               --        --   234,795  ``trial_synthesis.rst``
trial-synth   pt_top   synthesis     --      --      --      --               --        --   269,015  ``trial_synthesis.rst``
place-1       pt_tile  placement     +1.153  0       --      --               --        --   289,012  ``trial_placement.rst``
place-1       pt_top   placement     +0.880  0       --      --               --        --   395,260  ``trial_placement.rst``
place-2       pt_tile  placement     +1.120  0       --      --               --        --   291,171  ``trial_placement.rst``
place-2       pt_top   placement     +0.814  0       --      --               --        --   394,411  ``trial_placement.rst``
tile-final    pt_tile  sign-off      +1.220  0       +0.033  --               0         0    311,647  ``tile_backend.rst``
top-final-1   pt_top   sign-off      +0.525  0       -0.007  --               0         0    449,450  ``top_backend.rst``
top-final-2   pt_top   sign-off      +0.459  0       +0.018  +0.636 / -0.572  0         0    453,489  ``top_backend.rst``
merged-place  pt_tile  placement     +1.021  0       --      --               --        --   281,883  ``cloned_registers.rst``
merged-place  pt_top   placement     +0.508  0       --      --               --        --   359,560  ``cloned_registers.rst``
output-rank   pt_top   synthesis     --      --      --      --               --        --   291,183  ``output_equiv.rst``
rc-fit        pt_top   global route  -1.430  -19.25  -0.001  -1.430 / -1.198  0         --   --       ``rc_correlation.rst``
trial-1       pt_top   extraction    -0.962  --      --      +0.626 / -0.962  0         0    441,442  ``top_closure.rst``
trial-2       pt_top   global route  -1.271  --      +0.051  +0.342 / --      0         --   --       ``top_closure.rst``
clean-1       pt_tile  sign-off      +1.466  0       +0.046  --               0         0    312,059  ``top_closure.rst``
clean-1       pt_top   ECO           -0.400  -0.400  -0.058  +0.026 / -0.400  0         0    439,264  ``top_closure.rst``
eco-G         pt_top   ECO           +0.264  0       +0.082  --               0         0    444,998  ``top_closure.rst``
release       pt_tile  sign-off      +1.466  0       +0.046  --               0         0    312,059  ``release.rst``
release       pt_top   sign-off      +0.345  0       +0.091  +0.026 / -0.400  0         0    444,998  ``release.rst``
qc-T1         pt_top   ECO           -0.152  --      +0.011  --               0         0    --       ``quality_cut.rst``
qc-T6         pt_top   ECO           +0.089  0       +0.067  --               0         0    --       ``quality_cut.rst``
qc-M1         pt_top   sign-off      -0.439  --      +0.064  --               0         0    --       ``quality_cut.rst``
qc-T7         pt_top   ECO           -0.766  -1.940  +0.059  --               0         0    --       ``quality_cut.rst``
qc-R1         pt_top   ECO repair    -0.225  -0.225  +0.059  -0.766 / -0.225  0         0    --       ``quality_cut.rst``
qc-R2         pt_top   ECO repair    +0.115  0       +0.059  -0.766 / +0.115  0         0    --       ``quality_cut.rst``
qc-T8         pt_top   sign-off      +0.147  0       +0.074  -0.508 / +0.058  0         0    448,297  ``quality_cut.rst``
qc-release-1  pt_top   sign-off      +0.147  0       +0.074  -0.508 / +0.058  0         0    448,297  ``quality_cut.rst``
reset-leaves  pt_top   sign-off      +0.158  0       +0.089  -0.326 / +0.076  0         0    448,275  ``quality_cut.rst``
qc-release-2  pt_tile  sign-off      +1.466  0       +0.046  --               0         0    312,059  ``quality_cut.rst``
qc-release-2  pt_top   sign-off      +0.345  0       +0.091  +0.026 / -0.400  0         0    444,998  ``quality_cut.rst``
qc-release-2  pt_top   ECO signoff   +0.158  0       +0.089  -0.326 / +0.076  0         0    448,275  ``quality_cut.rst``
r12-tile-1    pt_tile  sign-off      +1.232  0       +0.089  --               0         0    288,730  ``recovery.rst``
r12-top-1     pt_top   global route  --      --      --      --               > 0       --   --       ``recovery.rst``
r12-top-2     pt_top   global route  --      --      --      --               > 0       --   --       ``recovery.rst``
r12-top-3     pt_top   global route  --      --      --      --               0         --   --       ``recovery.rst``
r12-top-4     pt_top   ECO           -0.265  -0.265  +0.026  -0.021 / -0.576  0         0    418,058  ``recovery.rst``
r12-release   pt_tile  sign-off      +1.259  0       +0.084  --               0         0    288,390  ``recovery.rst``
r12-release   pt_top   sign-off      +0.041  0       +0.110  +0.125 / -0.402  0         0    420,690  ``recovery.rst``
c13-gather    pt_top   clock tree    -0.292  -1.804  +0.062  --               stopped   --   415,543  ``recovery.rst``
c13-gates     pt_top   clock tree    +0.587  0       +0.068  --               stopped   --   414,779  ``recovery.rst``
c13-route     pt_top   global route  --      --      --      --               1         --   --       ``recovery.rst``
c13-balance   pt_top   sign-off      +0.299  0       +0.111  +0.053 / -0.319  0         0    422,178  ``recovery.rst``
c13-trim      pt_top   sign-off      +0.091  0       +0.106  +0.053 / -0.319  0         0    422,730  ``recovery.rst``
c13-slew      pt_top   ECO           -1.457  -7.907  -0.438  +0.053 / -0.319  0         0    424,308  ``recovery.rst``
r12-release2  pt_tile  sign-off      +1.259  0       +0.084  --               0         0    288,390  ``recovery.rst``
r12-release2  pt_top   sign-off      +0.304  0       +0.111  +0.053 / -0.319  0         0    422,187  ``recovery.rst``
a13-trial1    pt_top   global route  --      --      --      --               1,883     --   407,184  ``aspect.rst``
a13-trial2    pt_top   global route  --      --      --      --               0         --   377,072  ``aspect.rst``
a13-trial4    pt_top   global route  --      --      --      --               stopped   --   --       ``aspect.rst``
a13-trial5    pt_top   global route  --      --      --      --               0         --   --       ``aspect.rst``
a13-E         pt_top   sign-off      +0.382  0       +0.015  +0.505 / +0.328  0         --   421,298  ``aspect.rst``
a13-G         pt_top   sign-off      +0.488  0       +0.017  --               0         --   --       ``aspect.rst``
a13-H         pt_top   sign-off      +0.005  0       +0.106  +0.430 / +0.461  0         --   436,118  ``aspect.rst``
a13-I         pt_top   sign-off      +0.321  0       +0.107  +0.430 / +0.461  0         --   435,628  ``aspect.rst``
r13-release   pt_tile  sign-off      +1.259  0       +0.084  --               0         0    288,390  ``aspect.rst``
r13-release   pt_top   sign-off      +0.494  0       +0.130  +0.430 / +0.461  0         0    435,628  ``aspect.rst``
a13-J         pt_top   sign-off      +0.492  0       +0.130  +0.430 / +0.461  0         --   435,754  ``aspect.rst``
r13-release2  pt_tile  sign-off      +1.259  0       +0.084  --               0         0    288,390  ``aspect.rst``
r13-release2  pt_top   sign-off      +0.492  0       +0.130  +0.430 / +0.461  0         0    435,754  ``aspect.rst``
s14-build     pt_tile  sign-off      +1.237  0       +0.099  --               0         0    297,930  ``spares.rst``
s14-build     pt_top   sign-off      +0.174  0       +0.148  +0.234 / -0.076  0         --   455,061  ``spares.rst``
s14-eco2      pt_top   sign-off      +0.341  0       +0.070  +0.234 / -0.076  0         --   --       ``spares.rst``
r14-f40191d   pt_top   global route  +0.342  0       +0.146  +0.342 / --      0         --   --       ``spares.rst``
r14-c98abb7   pt_tile  sign-off      +1.266  0       +0.079  --               0         0    297,850  ``spares.rst``
r14-c98abb7   pt_top   detail route  +0.333  0       +0.225  +0.333 / --      0         --   433,798  ``spares.rst``
r14-release   pt_tile  sign-off      +1.266  0       +0.079  --               0         0    297,850  ``spares.rst``
r14-release   pt_top   sign-off      +0.441  0       +0.154  +0.333 / --      0         --   457,358  ``spares.rst``
se-build      pt_tile  sign-off      +1.266  0       +0.079  --               0         --   297,850  ``scan_enable.rst``
se-build      pt_top   sign-off      +0.441  0       +0.154  --               0         --   --       ``scan_enable.rst``
se-release    pt_tile  sign-off      +1.266  0       +0.079  --               0         0    297,854  ``scan_enable.rst``
se-release    pt_top   sign-off      +0.441  0       +0.154  --               0         0    457,358  ``scan_enable.rst``
============  =======  ============  ======  ======  ======  ===============  ========  ===  =======  ========================
