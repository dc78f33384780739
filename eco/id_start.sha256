# sha256 of release 1.2's final DEFs from the layouts of commit 05cbe1f, with the SRAM gap, written by make id-start-sums
c5e7413145e832801e775dfb4068268c32b3fbec398f78d9b28661df0d993254  top
1980d5897bf2ba49f922a2cbfce5f3a0139b03e29e539459a63ae1b522c174d1  partition
