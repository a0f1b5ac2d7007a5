# Bad case for test-signoff-order: the build order of the first release
# run of release 2.0. Release 2.0's whole build runs in the background,
# and ECO 1's stage follows release 1.0's flow at once, while release
# 2.0's route may still run. The test must fail with this order.
ORDER_V2_ROUTE = $(ORDER_STUB) v2_route 2; $(ORDER_STUB) v2_finish 0.2
ORDER_V2_FINISH = true
ORDER_R1_BUILD = $(ORDER_STUB) r1_build 0.5; $(ORDER_STUB) eco1_build 0.5
ORDER_ECO1_BUILD = true
