Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% derates and the specification's
uncertainty. Before the clock tree the clocks are ideal and the parasitics are estimated from placement; after it the
clocks are propagated. Routed rows use extracted parasitics, from the ECO stage's extraction or from sign-off as the
stage column says. Hold is the worst at FF. Area is the standard-cell area without taps, macros and fill.

=== ======== ============== =========== ========== ============ ======== ======== ===== =========== =============================
Run Commit   Stage          Cells       WNS (ps)   TNS (ps)     Hold     Overflow DRC   Area (um2)  Record
=== ======== ============== =========== ========== ============ ======== ======== ===== =========== =============================
1   16f1e3c  synthesis      53,926      n/a        n/a          n/a      n/a      n/a   7,063.8     Trial synthesis (LANES = 2)
1   16f1e3c  synthesis      70,505      n/a        n/a          n/a      n/a      n/a   9,213.1     Trial synthesis (LANES = 3)
2   16f1e3c  global place   53,926      -1,189.9   -2,908,129   not run  n/a      n/a   7,789.5     First placement
3   16f1e3c  placed         53,786      -1.2       -1.6         not run  n/a      n/a   7,791.0     First placement (fanout 24)
4   13e8cf1  placed         53,741      -3.5       -20.2        not run  n/a      n/a   7,787.6     First placement
5   8a9b71c  clock tree     61,250      -0.7       -0.7         +7.7     n/a      n/a   8,522.2     Clock tree and global route
6   8a9b71c  global route   61,529      -13.4      -164.7       +6.9     0        n/a   8,546.9     Clock tree and global route
7   4073883  sign-off       61,597      +15.3      0            -2.3     0        1     8,557.2     First whole sign-off run
8   a014574  clock tree     59,715      -0.5       -0.5         +8.6     n/a      n/a   8,412.5     Scan order and ECO
8   a014574  global route   59,987      -5.2       -5.2         +10.6    0        n/a   8,442.2     Scan order and ECO
8   a014574  routed         59,987      +12.6      0            +1.7     0        1     8,442.2     Scan order and ECO
8   a014574  sign-off       59,987      +12.6      0            +2.7     0        1     8,442.2     Scan order and ECO
9   d13cf97  placed         53,742      -4.0       -16.2        not run  n/a      n/a   7,786.6     G1 above G2
9   d13cf97  clock tree     59,946      -2.9       -6.9         +9.1     n/a      n/a   n/a         G1 above G2
9   d13cf97  global route   60,224      -13.6      -81.0        +10.8    0        n/a   8,457.8     G1 above G2
9   d13cf97  sign-off       60,224      +16.6      0            +3.4     0        0     8,457.8     G1 above G2
10  924c3e9  synthesis      54,058      n/a        n/a          n/a      n/a      n/a   7,059.4     Clock tree balance and hold buffers
10  a9a13d4  placed         53,900      +1.1       0            not run  n/a      n/a   7,791.9     Closure sign-off run
10  a9a13d4  clock tree     59,340      -0.5       -0.5         +9.7     n/a      n/a   8,408.5     Closure sign-off run
10  a9a13d4  global route   59,542      +3.3       0            +11.1    0        n/a   8,430.7     Closure sign-off run
10  a9a13d4  sign-off       59,542      +11.1      0            +3.5     0        0     8,430.7     Closure sign-off run
11  0982578  placed         53,900      +1.1       0            not run  n/a      n/a   7,791.9     Release run
11  0982578  clock tree     59,340      -0.5       -0.5         +9.7     n/a      n/a   8,408.5     Release run
11  0982578  global route   59,552      +1.9       0            +10.9    0        n/a   8,431.6     Release run
11  0982578  sign-off       59,552      +12.6      0            +3.0     0        0     8,431.6     Release run
12  trial 2  clock tree     57,818      0.0        0            +6.0     n/a      n/a   8,297.6     Clock trim and hold on extraction
12  trial 2  global route   57,994      +8.1       0            +6.0     0        n/a   8,319.0     Clock trim and hold on extraction
12  e717de5  clock tree     57,217      0.0        0            +6.0     n/a      n/a   8,248.7     Clock trim and hold on extraction
12  e717de5  global route   57,416      +8.8       0            +2.0     0        n/a   8,271.4     Clock trim and hold on extraction
12  trial    ECO on 0982578 59,589      +12.6      0            +1.2     0        0     8,434.6     Clock trim and hold on extraction
12  e717de5  routed         57,416      +13.1      0            -2.5     0        0     8,271.4     Clock trim and hold on extraction
12  90bc821  ECO            stopped     n/a        n/a          n/a      n/a      636   n/a         Clock trim and hold on extraction
13  90bc821  clock tree     57,217      0.0        0            +6.0     n/a      n/a   8,248.7     Clock trim and hold on extraction
13  90bc821  global route   57,416      +8.8       0            +2.0     0        n/a   8,271.4     Clock trim and hold on extraction
13  90bc821  routed         57,416      +13.1      0            -2.5     0        0     8,271.4     Clock trim and hold on extraction
14  a993f10  ECO            57,547      +10.1      0            +2.3     0        45    8,281.5     Clock trim by flavour
15  0a82c79  ECO            57,456      +15.0      0            +3.9     0        1     8,274.3     Clock trim by flavour
16  1e7e788  ECO            57,456      +13.0      0            +2.9     0        0     8,274.3     Clock trim by flavour
17  d2041b3  ECO round 2    57,465      +17.6      0            +3.7     0        0     8,275.0     Clock trim by flavour
18  d2041b3  placed         53,900      +1.1       0            not run  n/a      n/a   7,791.9     Release 1.1 candidate
18  d2041b3  routed         57,416      +13.1      0            -2.5     0        0     8,271.4     Release 1.1 candidate
18  d2041b3  ECO            57,465      +17.6      0            +3.9     0        0     8,275.0     Release 1.1 candidate
18  d2041b3  sign-off       57,465      +18.0      0            +3.9     0        1,077 8,275.0     Release 1.1 candidate
19  trial 1  ECO            crashed     n/a        n/a          n/a      n/a      n/a   n/a         ECO by threshold flavour
19  trial 2  ECO            57,416      +15.2      0            +1.3     0        0     8,271.4     ECO by threshold flavour
19  928a8b4  ECO            57,416      +15.2      0            +3.5     0        0     8,271.4     ECO by threshold flavour
19  928a8b4  sign-off       57,416      +16.6      0            +3.5     0        0     8,271.4     ECO by threshold flavour
20  928a8b4  placed         53,900      +1.1       0            not run  n/a      n/a   7,791.9     Release 1.1
20  928a8b4  clock tree     57,217      0.0        0            +6.0     n/a      n/a   8,248.7     Release 1.1
20  928a8b4  global route   57,416      +8.8       0            +2.0     0        n/a   8,271.4     Release 1.1
20  928a8b4  routed         57,416      +13.1      0            -2.5     0        0     8,271.4     Release 1.1
20  928a8b4  ECO            57,416      +15.2      0            +3.5     0        0     8,271.4     Release 1.1
20  928a8b4  sign-off       57,416      +16.6      0            +3.5     0        0     8,271.4     Release 1.1
21  trial 1  ECO route      stopped     n/a        n/a          n/a      n/a      1,422 n/a         Functional ECO of release 1.2
21  trial 2  ECO routed     57,499      -47.7      -86.4        +3.5     0        0     8,280.1     Functional ECO of release 1.2
21  87778de  ECO            57,499      +16.6      0            +3.5     0        0     8,280.1     Functional ECO of release 1.2
21  87778de  sign-off       57,499      +16.6      0            +3.5     0        0     8,280.1     Functional ECO of release 1.2
22  5bc347e  routed         57,416      +13.1      0            -2.5     0        0     8,271.4     Release 1.2
22  5bc347e  ECO of 1.1     57,416      +15.2      0            +3.5     0        0     8,271.4     Release 1.2
22  5bc347e  ECO of 1.2     57,499      +16.6      0            +3.5     0        0     8,280.1     Release 1.2
22  5bc347e  sign-off       57,499      +16.6      0            +3.5     0        0     8,280.1     Release 1.2
23  a426319  sign-off       57,499      +16.6      0            +3.5     0        0     8,280.1     Release 1.2 through sign-off again
24  8f0e9fc  synthesis      53,895      n/a        n/a          n/a      n/a      n/a   7,050.3     Size check at 50,000 cells
24  8f0e9fc  synthesis      54,058      n/a        n/a          n/a      n/a      n/a   7,059.4     Size check at 50,000 cells
24  fa542f2  sign-off       57,499      +16.6      0            +3.5     0        0     8,280.1     Size check at 50,000 cells
=== ======== ============== =========== ========== ============ ======== ======== ===== =========== =============================
