# sha256 of release 1.2's final DEFs from the layouts of commit 80bca6e (the same DEFs as laid out at 62fdf4b), with the SRAM gap and the cut resistances, written by make id-start-sums
285b382a44f2cc28979970ba5fe022cd6a28fcd8b52c868a29fcdf5cacbbbed3  top
e8172fc762223940fd94ccedb4c28b5894c7bc5bd274ecbb4ad1e81b5a362ca8  partition
