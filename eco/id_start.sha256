# sha256 of release 1.2's final DEFs from the layouts of commit 99242a0, with the SRAM gap, written by make id-start-sums
0c99c6ec4979ad0596443d4afa4b7de1a01687c9e54c60cdec6d9e3231800264  top
1980d5897bf2ba49f922a2cbfce5f3a0139b03e29e539459a63ae1b522c174d1  partition
