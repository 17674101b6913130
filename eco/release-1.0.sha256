# Release 1.0, commit 19923db, sign-off runs c9 and t11: checksums of the
# release run's build, relative to the folder that holds build/. The ECO's
# start layout, built again from that commit, must match them.
# release commit 19923db7406ab7793d16346e1e3b927f16a62a8f
02d58d673b9a244ece9bcc2ec4a457e38f68177bbf59623353a3e3f7b4a2d02b  build/top-synth/xeng_top.v
6754d1ebc8631facac0f78f0387d4d73d380149f6ec3ea73630518113532cde7  build/top-flow/results/asap7/xeng_top/base/6_final.odb
1cbf1889a88fcced46f1986dca3003aae36272c50eca131242187c83c54cb3c0  build/top-flow/results/asap7/xeng_top/base/6_final.def
92ca0ef49692c365cf1f15f8fe5e2b74ed8b026df3551e5e0cee8dab5309dd2d  build/top-flow/results/asap7/xeng_top/base/6_final.v
3f6c598ed338254b081e837ace3fba6751afeb2e9cdf0e9ffa68cddc0004925c  build/corr-flow/results/asap7/xeng_corr/base/6_final.odb
8c1f6297a169034099a090e7049fa3809e02beee753fd7b9d24362e08f3d5f53  build/corr-flow/results/asap7/xeng_corr/base/6_final.def
