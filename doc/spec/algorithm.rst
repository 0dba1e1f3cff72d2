Algorithm
=========

The block runs one program for every input bin. The program reads the state of the bin's index from the SRAMs,
updates the covariance estimates, derives the MVDR weights of both ears and filters the bin's four microphone
samples. Microphones 0 and 1 are the local pair and 2 and 3 the far ear's pair. The program is kept as data in
``model/program.py`` (``BIN_PROGRAM``), the bit-exact model interprets it, and the microcode ROM is generated from
it. The exact semantics of every op are given in the arithmetic chapter.

Estimates
---------

Ry and Rn are exponentially weighted covariance estimates. The forgetting factors are alpha = 1 - 2^-a for Ry and
lambda = 1 - 2^-b for Rn, with a = ALPHA_SHIFT and b = LAMBDA_SHIFT. Every bin updates Ry. A bin is speech-absent
when its speech-presence probability is below THRESHOLD, and only speech-absent bins update Rn and its inverse P:

* Ry' = alpha Ry + 2^-a y y^H
* Rn' = lambda Rn + 2^-b y y^H + sigma e_k e_k^H, with sigma = 2^(LOAD_SHIFT - b)

The loading term excites one direction e_k per update, and k advances by one after every speech-absent update of
the bin. Each diagonal entry therefore receives sigma every fourth update, and its loading share settles at
epsilon = sigma / (4 * 2^-b) = 2^LOAD_SHIFT / 4 in input-sample units squared. This keeps P bounded when a
microphone pair is silent (the far ear's link down, for example), when two channels are equal and when the input is
zero.

P is never formed by inversion. It follows Rn' in one pass of two Sherman-Morrison steps, first for the data term
and then for the loading term:

* u = P y and d = y^H u + (2^b - 1), so that (lambda Rn + 2^-b y y^H)^-1 = lambda^-1 (P - u u^H / d)
* q' = P e_k - u conj(u_k) / d, which is lambda times column k of that inverse
* c' = 1 / (q'_k + (2^b - 1) 2^-LOAD_SHIFT)
* P' = lambda^-1 (P - u u^H / d - c' q' q'^H)

The constant in c' is lambda / sigma, which is exact in binary, so no factor lambda^-1 is needed before P' itself.
Rn and P are always updated together, and a bin whose update fails one of the checks of the memories chapter is
re-initialized.

Transfer function and weights
-----------------------------

One power-iteration step per bin tracks the principal generalized eigenvector of (Ry, Rn). The step
v' = P (Ry v) is normalized to 16 bits without an exponent, and a zero result is replaced by all ones. For
Ry = Rn + phi a a^H the fixed point is v = P a up to scale, so Rn v is proportional to the acoustic transfer
function a. In a speech-present bin h is set to Rn v divided by its largest entry, and m records that entry's index.
A speech-absent bin keeps h, so that a noise source that appears during a pause does not steer the beam.

The MVDR weight for the reference microphone X (REF_LEFT or REF_RIGHT) is

    w_X = conj(h_X) P h / (h^H P h)

which needs no division by h_X, so a silent reference microphone gives a zero weight rather than a division by zero.
The partial-noise share that keeps the interaural cues mixes in the unprocessed reference:
w_X'' = (1 - eta) w_X + eta e_X with eta = ETA / 256. The outputs are z_L = w_L''^H y and z_R = w_R''^H y. The weights
read the P written in the same bin, so the update, the weights and the output of one bin form one dependent chain.

OMNI
----

With CONFIG0.OMNI at 1, eta is exactly 1 in place of ETA / 256, so 1 - eta is exactly 0, w_X'' = e_X for each ear
and z_L and z_R are the samples of microphones REF_LEFT and REF_RIGHT. The arithmetic returns them unchanged, bit
for bit and full scale included, for every state of the bin (chapter Arithmetic, section Output with OMNI).
Added in release 1.2.

OMNI exists for programs that need the unprocessed reference, such as a quiet scene with an omnidirectional
response. ETA reaches only 255/256, so the cue mix alone cannot give the reference unchanged, and stopping the
beamformer to get it would restart its estimates. OMNI changes only the two constants that BEGIN forms from eta.
Every step of the program runs as before, so Ry, Rn, P, v and h go on adapting, and a bin that starts after OMNI
is cleared filters with current estimates. The program, its cycle counts, the frame latency and the throughput
are the same with OMNI at 0 or 1. OMNI is latched by BEGIN with the rest of the configuration, and ETA keeps its
value while OMNI is 1.

Program
-------

Steps marked absent run only in speech-absent bins and steps marked present only in speech-present bins. The step
numbers are those of ``BIN_PROGRAM`` and of the model's trace.

===== ======= ======= ============================================================================
step  op      runs    result
===== ======= ======= ============================================================================
0     BEGIN   always  configuration latched, Y = y, absent decided, state of the bin read
1     UPDATE  always  Ry = ALPHA_RY Ry + (2^-a Y) Y^H
2     RECIP   absent  LAMINV = 1 / LAMBDA
3     MATVEC  absent  U = P Y
4     MATVEC  absent  Q = P e_k
5     DOT     absent  D = Y^H U + D_BIAS
6     RECIP   absent  R = 1 / D, checked
7     SMUL    absent  S = -R conj(U_k)
8     LINCOMB absent  Q = Q + S U
9     DOT     absent  C = Q_k + C_BIAS
10    RECIP   absent  C = 1 / C, checked
11    SMUL    absent  S = -LAMINV R
12    LINCOMB absent  T = S U
13    SMUL    absent  S = -LAMINV C
14    LINCOMB absent  X = S Q
15    UPDATE  absent  Rn = ALPHA_RN Rn + (2^-b Y) Y^H + (2^(LOAD_SHIFT - b) e_k) e_k^H
16    UPDATE  absent  P = LAMINV P + T U^H + X Q^H, checked
17    CHECK   absent  bin re-initialized if a check failed
18    MATVEC  always  X = Ry V
19    MATVEC  always  X = P X
20    VNORM   always  V = X normalized to 16 bits, all ones if zero
21    MATVEC  present X = Rn V
22    ARGMAX  present m = index of the largest entry of X
23    SMUL    present S = X_m conj(X_m)
24    RECIP   present R = 1 / S
25    SMUL    present S = conj(X_m) R
26    LINCOMB present X = S X
27    HSET    present H = X in Q2.14 with H_m = 1
28    MATVEC  always  G = P H
29    DOT     always  S = H^H G
30    RECIP   always  R = 1 / S
31    SMUL    always  R = R ONE_MINUS_ETA
32    SMUL    always  SL = conj(H_ref_left) R
33    SMUL    always  SR = conj(H_ref_right) R
34    LINCOMB always  WL = SL G + ETA e_ref_left
35    LINCOMB always  WR = SR G + ETA e_ref_right
36    OUTPUT  always  z_L = WL^H Y, z_R = WR^H Y
37    STORE   always  state of the bin written, k advanced in a speech-absent bin
===== ======= ======= ============================================================================

A speech-absent bin runs 31 ops with 220 complex products and 4 reciprocals. A speech-present bin runs 22 ops with
121 complex products and 2 reciprocals. LAMINV depends only on b, so its reciprocal (step 2) gives the same word in
every bin with the same configuration. The transfer-function step (21) runs only in speech-present bins because its
result is used only there.

The speech decision is taken in BEGIN from the configuration that BEGIN latches, so one bin is the first to use
every field of a new configuration.

SRAM accesses
-------------

Every access touches both addresses of the bin (2b and 2b + 1). A matrix that a step updates is written back at
once, and every later step of the same bin reads the words that this write left. Steps without an entry access no
SRAM.

===== ============ ============== ============== ============== ==============
step  op           P              Rn             Ry             state
===== ============ ============== ============== ============== ==============
0     BEGIN                                                     read
1     UPDATE Ry                                  read, write
3     MATVEC U     read
4     MATVEC Q     read
15    UPDATE Rn                   read, write
16    UPDATE P     read, write
17    CHECK        write          write          write          write
18    MATVEC X                                   read
19    MATVEC X     read
21    MATVEC X                    read
28    MATVEC G     read
37    STORE                                                     write
===== ============ ============== ============== ============== ==============

CHECK writes only when the bin is re-initialized.
When one bin index arrives twice in a row, the second bin's BEGIN must read the words that the first bin's STORE
wrote, and its matrix reads must see the first bin's updates.
