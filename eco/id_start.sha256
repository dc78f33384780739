# sha256 of release 1.2's final DEFs from the release run of release 1.2 (fba1284), written by make id-start-sums
c9d659ebc3f0f97b0f8e47c139d80b685dbf57292fd530db34165e2e933919b7  top
7e6344d91d48cd75da0980d42dd9032b6c8a21987ca8fe1a9ebcf545d450ddf8  partition
