Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 27 ps setup uncertainty, ideal clocks and wires estimated from placement. Runs before
the clock tree have no hold, overflow or DRC figures (n/r). Hold after the tree is the worse of
the two corners. The DRC count of ``r10-route`` is the router's after its first iteration,
not a final count. Area is the
standard-cell area without macros. The drop is the estimate at placement at 1.25 times the
estimated power (30 mW of logic and the SRAM estimates), against the specification's 3%.

================  =======  ============  ========  ========  =========  ========  =======  =======  ==========  ==============  ======
Run               Commit   Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC      Cells    Area (um2)  Drop VDD / VSS  Record
================  =======  ============  ========  ========  =========  ========  =======  =======  ==========  ==============  ======
r01-trial-l4      4dc94ad  synthesis     n/r       n/r       n/r        n/r       n/r      86,667   10,444      n/r             [1]
r02-trial-l2      4dc94ad  synthesis     n/r       n/r       n/r        n/r       n/r      65,203   7,823       n/r             [1]
r03-place-flat    4dc94ad  placement     -230.0    -34.37    n/r        n/r       n/r      71,971   9,241       1.96% / 2.45%   [2]
r04-place-hier    5024373  placement     -89.2     -6.71     n/r        n/r       n/r      72,984   9,402       2.87% / 3.14%   [2]
r05-place-hier    82531f4  placement     -74.7     -1.55     n/r        n/r       n/r      73,280   9,596       2.52% / 2.98%   [2]
r06-place-repair  82531f4  placement     -3.1      -0.008    n/r        n/r       n/r      73,280   9,596       n/r             [2]
r07-place         6436011  placement     -3.1      -0.008    n/r        n/r       n/r      73,282   9,596       2.53% / 2.99%   [3]
r08-cts           6436011  clock tree    -46.3     -0.135    +10.0      n/r       n/r      82,563   10,490      n/r             [4]
r09-grt           6436011  global route  -49.7     -0.147    -129.6     0         n/r      83,136   10,541      n/r             [4]
r10-route         6436011  detail route  n/r       n/r       n/r        0         20,770   83,136   10,541      n/r             [4]
r11-place         6194f39  placement     -2.1      -0.014    n/r        n/r       n/r      74,759   9,716       2.76% / 3.06%   [5]
r12-cts           6194f39  clock tree    -1.1      -0.001    +10.0      n/r       n/r      83,619   10,586      n/r             [5]
r13-grt           6194f39  global route  -0.7      -0.001    n/r        0         n/r      84,020   10,622      n/r             [5]
r14-place         f26dee0  placement     +1.0      0         n/r        n/r       n/r      74,742   9,716       2.63% / 2.49%   [5]
r15-cts           f26dee0  clock tree    +5.6      0         +10.0      n/r       n/r      83,482   10,582      n/r             [5]
r16-grt           f26dee0  global route  -2.0      -0.003    n/r        0         n/r      83,855   10,613      n/r             [5]
r17-route         f26dee0  detail route  n/r       n/r       n/r        0         1        83,855   10,613      n/r             [5]
r18-final         f26dee0  final         -15.5     -0.086    +2.1       0         1        83,855   10,620      n/r             [5]
r19-signoff       f26dee0  sign-off      -15.5     n/r       +2.1       n/r       1        83,855   10,620      3.21% / 4.17%   [5]
r20-ir-trials     c4b8009  drop trials   n/r       n/r       n/r        n/r       n/r      83,855   10,620      2.30% / 2.43%   [6]
r21-place         06e5f67  placement     +16.7     0         n/r        n/r       n/r      74,032   9,653       3.10% / 2.48%   [6]
r22-cts           06e5f67  clock tree    -9.5      -0.009    +9.6       n/r       n/r      83,500   10,568      n/r             [6]
r23-grt           7ec5ff1  global route  +15.1     0         +10.0      0         n/r      83,987   10,613      n/r             [6]
r24-route         7ec5ff1  detail route  n/r       n/r       n/r        0         1        83,987   10,613      n/r             [6]
r25-eco           0b99d05  ECO, stopped  -3.8      -0.004    n/r        n/r       n/r      83,987   10,613      n/r             [6]
r26-final         ef2c627  final         -3.8      -0.004    -6.5       0         1        83,987   10,613      n/r             [6]
r27-signoff       ef2c627  sign-off      -3.8      n/r       -4.7       n/r       1        83,987   10,613      2.05% / 2.29%   [6]
r28-signoff       8a19194  sign-off      -3.8      n/r       -4.7       n/r       1        83,987   10,613      2.05% / 2.29%   [6]
r29-estimate      b46cef3  estimates     n/r       n/r       n/r        n/r       n/r      83,987   10,613      n/r             [7]
r30-eco-trials    67b868f  ECO trials    +13.2     0         -3.7       n/r       n/r      83,987   10,613      n/r             [7]
r31-place         4e7b5ca  placement     +16.7     0         n/r        n/r       n/r      73,959   9,646       2.93% / 2.60%   [7]
r32-cts           4e7b5ca  clock tree    +11.4     0         +10.0      n/r       n/r      81,658   10,427      n/r             [7]
r33-grt           4e7b5ca  global route  +0.8      0         n/r        0         n/r      83,988   10,611      n/r             [7]
r34-route         4e7b5ca  detail route  n/r       n/r       n/r        0         0        83,988   10,611      n/r             [7]
r35-eco           536163c  ECO           +4.2      0         -0.02      n/r       n/r      83,988   10,611      n/r             [7]
r36-final         536163c  final         +4.2      0         -0.02      0         0        83,988   10,611      n/r             [7]
r37-signoff       b9c601e  sign-off      +4.2      n/r       -0.02      n/r       0        84,138   10,617      2.04% / 2.29%   [7]
r38-hold-trial    422e090  hold trial    n/r       n/r       +15.0      n/r       n/r      n/r      n/r         n/r             [8]
r39-eco-trial     aa23088  ECO trial     +4.2      n/r       +2.4       n/r       0        83,988   10,611      n/r             [8]
r40-tree-trial    69adbb4  tree trial    +11.4     0         n/r        n/r       n/r      81,486   n/r         n/r             [8]
r41-place         8ae2807  placement     +16.1     0         n/r        n/r       n/r      74,599   9,691       3.38% / 3.29%   [8]
r42-cts           2065b96  clock tree    +15.0     0         +10.0      n/r       n/r      78,921   10,282      n/r             [8]
r43-grt           aa23088  global route  +5.2      0         n/r        0         n/r      81,229   10,529      n/r             [8]
r44-route         ebdb5d2  detail route  n/r       n/r       n/r        0         0        81,229   10,529      n/r             [8]
r45-eco           ebdb5d2  ECO           +4.1      0         +7.8       n/r       n/r      81,229   10,529      n/r             [8]
r46-final         ebdb5d2  final         +4.1      0         +7.8       0         0        81,229   10,529      n/r             [8]
r47-signoff       d2db0c1  sign-off      +9.0      n/r       +6.6       n/r       0        81,379   10,536      1.97% / 2.28%   [8]
r48-signoff       e7334de  sign-off      +9.0      n/r       +6.6       n/r       0        81,379   10,536      1.97% / 2.28%   [8]
r50-place         114f61d  placement     +16.1     0         n/r        n/r       n/r      74,599   9,691       3.38% / 3.29%   [9]
r50-cts           114f61d  clock tree    +15.0     0         +10.0      n/r       n/r      78,931   10,284      n/r             [9]
r50-grt           114f61d  global route  -45.3     -0.055    n/r        0         n/r      81,161   10,523      n/r             [9]
r50-route         114f61d  detail route  n/r       n/r       n/r        0         0        81,161   10,523      n/r             [9]
r50-eco           114f61d  ECO           +4.5      0         +2.7       n/r       n/r      81,161   10,523      n/r             [9]
r50-final         114f61d  final         +4.5      0         +2.7       0         0        81,161   10,523      n/r             [9]
r50-signoff       114f61d  sign-off      +4.5      n/r       +3.9       n/r       0        81,311   10,530      1.97% / 2.28%   [9]
r51-release       25e95c9  sign-off      +4.5      n/r       +3.9       n/r       0        81,311   10,530      1.97% / 2.28%   [9]
r52-place         7a18f6e  placement     +16.1     0         n/r        n/r       n/r      74,599   9,691       3.38% / 3.29%   [10]
r52-cts           7a18f6e  clock tree    +15.0     0         +10.0      n/r       n/r      78,931   10,284      n/r             [10]
r52-grt           7a18f6e  global route  -45.3     -0.055    n/r        0         n/r      81,161   10,523      n/r             [10]
r52-route         7a18f6e  detail route  n/r       n/r       n/r        0         0        81,161   10,523      n/r             [10]
r52-eco           7a18f6e  ECO           +4.5      0         +2.7       n/r       n/r      81,161   10,523      n/r             [10]
r52-final         7a18f6e  final         +4.5      0         +2.7       0         0        81,161   10,523      n/r             [10]
r53-place         3b1b95c  placement     +16.1     0         n/r        n/r       n/r      74,599   9,691       3.38% / 3.29%   [10]
r53-cts           3b1b95c  clock tree    +15.0     0         +10.0      n/r       n/r      78,931   10,284      n/r             [10]
r53-grt           3b1b95c  global route  -45.3     -0.055    n/r        0         n/r      81,161   10,523      n/r             [10]
r53-route         3b1b95c  detail route  n/r       n/r       n/r        0         0        81,161   10,523      n/r             [10]
r53-eco           3b1b95c  ECO           +4.5      0         +2.7       n/r       n/r      81,161   10,523      n/r             [10]
r53-final         3b1b95c  final         +4.5      0         +2.7       0         0        81,161   10,523      n/r             [10]
r53-release       3b1b95c  sign-off      +4.5      n/r       +3.9       n/r       0        81,311   10,530      1.97% / 2.28%   [10]
r54-record        3b1b95c  sign-off      +4.5      n/r       +3.9       n/r       0        81,311   10,530      1.97% / 2.28%   [10]
r55-eco-trial     3cda1c0  ECO, stopped  n/r       n/r       n/r        n/r       208      81,162   10,524      n/r             [11]
r55-place         3cda1c0  placement     +16.1     0         n/r        n/r       n/r      74,599   9,691       3.38% / 3.29%   [11]
r55-cts           3cda1c0  clock tree    +15.0     0         +10.0      n/r       n/r      78,931   10,284      n/r             [11]
r55-grt           3cda1c0  global route  -45.3     -0.055    n/r        0         n/r      81,161   10,523      n/r             [11]
r55-route         3cda1c0  detail route  n/r       n/r       n/r        0         0        81,161   10,523      n/r             [11]
r55-eco           3cda1c0  ECO           +4.5      0         +2.7       n/r       n/r      81,161   10,523      n/r             [11]
r55-final         3cda1c0  final         +4.5      0         +2.7       0         0        81,161   10,523      n/r             [11]
r55-signoff       3cda1c0  sign-off      +4.5      n/r       +3.9       n/r       0        81,311   10,530      1.97% / 2.28%   [11]
r55-eco-route     6a32e02  ECO route     +3.3      0         +2.1       n/r       0        81,162   10,524      n/r             [11]
r55-eco-final     6a32e02  ECO final     +3.3      0         +2.1       0         0        81,162   10,524      n/r             [11]
r56-record        6a32e02  ECO sign-off  +3.3      n/r       +2.8       n/r       0        81,312   10,530      1.97% / 2.28%   [11]
r57-eco-signoff   bd31234  ECO sign-off  +3.3      n/r       +2.8       n/r       0        81,312   10,530      1.97% / 2.28%   [11]
r58-held-trial    f675713  ECO sign-off  +4.5      n/r       +3.9       n/r       3        81,312   10,530      1.97% / 2.28%   [12]
r59-eco-route     61aad48  ECO route     +4.5      0         +2.7       n/r       0        81,162   10,524      n/r             [12]
r59-eco-final     61aad48  ECO final     +4.5      0         +2.7       0         0        81,162   10,524      n/r             [12]
r59-record        61aad48  ECO sign-off  +4.5      n/r       +3.9       n/r       0        81,312   10,530      1.97% / 2.28%   [12]
r61-eco-signoff   6948624  ECO sign-off  +4.5      n/r       +3.9       n/r       0        81,312   10,530      1.97% / 2.28%   [12]
r60               6948624  release 1.1   +4.5      n/r       +3.9       n/r       0        81,312   10,530      1.97% / 2.28%   [12]
r62-function      c747dac  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [13]
r62-synth         c747dac  synthesis     n/r       n/r       n/r        n/r       n/r      96,668   11,901      n/r             [13]
r62-place         c747dac  placement     +14.7     0         n/r        n/r       n/r      96,465   12,608      4.09% / 3.95%   [13]
r62-cts           c747dac  clock tree    -13.3     -0.013    +10.0      n/r       n/r      102,192  13,368      n/r             [13]
r62-grt           c747dac  GRT, crashed  -19.4     n/r       n/r        n/r       n/r      n/r      n/r         n/r             [13]
r63-place         c747dac  drop trace    +16.1     0         n/r        n/r       n/r      74,599   9,691       3.38% / 3.29%   [14]
r63-fixed         c747dac  drop trace    n/r       n/r       n/r        n/r       n/r      74,599   9,691       1.84% / 2.23%   [14]
r64-place         d9b0261  placement     +14.7     0         n/r        n/r       n/r      95,926   12,558      3.22% / 3.94%   [13]
r64-cts           d9b0261  clock tree    +14.7     0         +10.0      n/r       n/r      101,615  13,320      n/r             [13]
r64-grt           d9b0261  global route  +6.1      0         +11.3      0         n/r      n/r      n/r         n/r             [13]
r64-route         d9b0261  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [13]
r64-final         d9b0261  final         +9.1      0         +4.9       0         0        104,365  13,613      n/r             [13]
r64-signoff       079bf60  sign-off      +7.5      n/r       +4.9       n/r       0        104,515  13,620      2.49% / 2.83%   [13]
r65-trial         bbbe866  route, stop   n/r       n/r       n/r        0         2,879    n/r      n/r         n/r             [15]
r65-place         bbbe866  placement     +15.6     0         n/r        n/r       n/r      96,329   12,599      2.28% / 3.63%   [15]
r65-cts           bbbe866  clock tree    +0.7      0         +10.0      n/r       n/r      101,485  13,305      n/r             [15]
r65-grt           bbbe866  global route  -11.3     -0.027    +9.3       0         n/r      n/r      n/r         n/r             [15]
r65-route         bbbe866  route, stop   n/r       n/r       n/r        0         65       n/r      n/r         n/r             [15]
r66-place         3ff0abc  place, stop   -111.7    n/r       n/r        n/r       n/r      n/r      n/r         n/r             [15]
r67-place         32dc7c5  placement     +6.7      0         n/r        n/r       n/r      96,181   12,589      2.19% / 3.58%   [15]
r67-cts           32dc7c5  clock tree    -113.0    -32.9     +10.0      n/r       n/r      101,453  13,306      n/r             [15]
r67-grt           32dc7c5  GRT, unended  -24.8     -2.330    n/r        0         n/r      n/r      n/r         n/r             [15]
r68-place         cf1405e  placement     +14.7     0         n/r        n/r       n/r      95,926   12,558      2.19% / 3.09%   [15]
r68-cts           cf1405e  clock tree    +13.9     0         +10.0      n/r       n/r      101,276  13,286      n/r             [15]
r68-grt           cf1405e  global route  -1.3      -0.001    +15.0      0         n/r      103,485  13,527      n/r             [15]
r68-route         cf1405e  detail route  n/r       n/r       n/r        0         0        103,485  13,527      n/r             [15]
r68-eco           6a299b1  ECO           +2.7      0         +3.3       n/r       n/r      103,485  13,527      n/r             [15]
r68-final         6a299b1  final         +2.7      0         +3.3       0         0        103,485  13,527      n/r             [15]
r68-signoff       6a299b1  sign-off      +2.1      n/r       +3.3       n/r       0        103,635  13,687      2.37% / 3.21%   [15]
r68-recheck       389790d  3 groups      n/r       n/r       n/r        n/r       n/r      n/r      n/r         2.37% / 3.21%   [15]
r69-reroute       0705e61  ECO, stopped  n/r       n/r       n/r        n/r       204      n/r      n/r         n/r             [15]
r69-moved-ir      0705e61  ir, unrouted  n/r       n/r       n/r        n/r       n/r      n/r      n/r         2.56% / 2.75%   [15]
r69-tree          cfe5e29  clock tree    +6.5      0         +10.0      n/r       n/r      101,258  13,284      n/r             [15]
r69-tree-ir       cfe5e29  ir, unrouted  n/r       n/r       n/r        n/r       n/r      n/r      n/r         2.56% / 2.75%   [15]
r70-place         cfe5e29  placement     +14.7     0         n/r        n/r       n/r      95,926   12,558      2.19% / 3.09%   [15]
r70-cts           cfe5e29  clock tree    +6.5      0         +10.0      n/r       n/r      101,258  13,284      n/r             [15]
r70-grt           cfe5e29  GRT, crashed  -33.9     -5.338    n/r        0         n/r      n/r      n/r         n/r             [15]
r70-grt-again     cfe5e29  GRT, crashed  -33.9     -5.338    n/r        0         n/r      n/r      n/r         n/r             [15]
r70-grt-noclone   cfe5e29  GRT, stop     -8.4      n/r       n/r        0         n/r      n/r      n/r         n/r             [15]
r70-grt-nopa      35f726a  global route  -2.5      -0.003    n/r        0         n/r      103,523  13,531      n/r             [15]
r71-route         e9d3411  detail route  n/r       n/r       n/r        0         0        103,523  13,531      n/r             [15]
r71-final         e9d3411  final         -1.4      n/r       +2.8       0         0        n/r      n/r         n/r             [15]
r71-record        e9d3411  sign-off      -1.6      n/r       +2.8       n/r       0        103,673  13,692      2.41% / 2.75%   [15]
r72-place         5c838de  placement     +14.7     0         n/r        n/r       n/r      95,926   12,558      2.19% / 3.09%   [15]
r72-cts           5c838de  clock tree    +6.5      0         +10.0      n/r       n/r      101,258  13,284      n/r             [15]
r72-grt           5c838de  global route  -2.8      -0.003    n/r        0         n/r      103,523  13,531      n/r             [15]
r72-route         5c838de  detail route  n/r       n/r       n/r        0         0        103,523  13,531      n/r             [15]
r72-eco           5c838de  ECO, stop     -1.4      -0.001    +2.8       n/r       n/r      103,523  13,531      n/r             [15]
r73-eco           fd4d45c  ECO           +10.4     0         +2.8       n/r       n/r      103,523  13,531      n/r             [15]
r73-final         fd4d45c  final         +10.4     0         +2.8       0         0        103,523  13,531      n/r             [15]
r73               fd4d45c  sign-off      +10.7     n/r       +2.8       n/r       0        103,673  13,692      2.41% / 2.75%   [15]
r73-recheck       425d9b6  sign-off      +10.7     n/r       +2.8       n/r       0        103,673  13,692      2.41% / 2.75%   [15]
r74-function      c010644  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r74-place         ed3d049  placement     +15.1     0         n/r        n/r       n/r      96,823   12,694      n/r             [16]
r74-cts           ed3d049  tree, stop    -30.5     -2.278    n/r        n/r       n/r      n/r      n/r         n/r             [16]
r75-place         de3fb92  placement     +11.3     0         n/r        n/r       n/r      75,942   9,840       n/r             [16]
r75-cts           de3fb92  clock tree    +14.3     0         +10.0      n/r       n/r      n/r      n/r         n/r             [16]
r76-place         3d9cf51  placement     +14.8     0         n/r        n/r       n/r      96,479   12,665      n/r             [16]
r76-cts           3d9cf51  clock tree    +13.4     0         +10.0      n/r       n/r      n/r      n/r         n/r             [16]
r76-grt           3d9cf51  global route  +13.6     0         n/r        0         n/r      n/r      n/r         n/r             [16]
r76-route         3d9cf51  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r76-eco           3d9cf51  ECO           +21.3     0         +3.2       n/r       n/r      n/r      n/r         n/r             [16]
r76               3d9cf51  sign-off      +21.7     n/r       +3.2       n/r       0        104,788  13,848      2.22% / 2.92%   [16]
r77-place         3d9cf51  placement     +16.0     0         n/r        n/r       n/r      n/r      n/r         n/r             [16]
r77-cts           3d9cf51  clock tree    +15.0     0         +10.0      n/r       n/r      n/r      n/r         n/r             [16]
r77-grt           3d9cf51  global route  -4.6      -0.005    -8.1       0         n/r      n/r      n/r         n/r             [16]
r77-route         3d9cf51  route, kill   n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r77-route2        3d9cf51  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r77-eco           3d9cf51  ECO           +3.4      0         +4.0       n/r       n/r      83,024   10,750      n/r             [16]
r77               b1b96f4  sign-off      +3.4      n/r       +4.0       n/r       0        83,174   10,907      1.98% / 2.29%   [16]
r77-recheck       c79944a  sign-off      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r78-function      dac4a37  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r78-place         dac4a37  placement     +15.7     0         n/r        n/r       n/r      74,924   9,770       n/r             [16]
r78-strip-trial   dac4a37  global place  n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r78-place2        bb872db  placement     +14.1     0         n/r        n/r       n/r      75,212   9,795       4.06% / 3.27%   [16]
r78-cts           bb872db  clock tree    +13.8     0         n/r        n/r       n/r      79,915   10,430      n/r             [16]
r78-grt           bb872db  global route  +10.7     0         n/r        0         n/r      82,068   10,656      n/r             [16]
r78-route         bb872db  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r78-eco           bb872db  ECO           +3.3      0         +5.3       n/r       n/r      n/r      n/r         n/r             [16]
r79-place         205c89e  placement     +13.2     0         n/r        n/r       n/r      96,570   12,652      2.07% / 2.94%   [16]
r79-cts           205c89e  clock tree    +13.9     0         n/r        n/r       n/r      102,190  13,404      n/r             [16]
r79-grt           205c89e  global route  -5.6      -0.019    n/r        0         n/r      104,628  13,662      n/r             [16]
r79-route         205c89e  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r79-eco           205c89e  ECO           +10.5     0         +3.6       n/r       n/r      n/r      n/r         n/r             [16]
r78               69d67e6  sign-off      +3.3      n/r       +5.3       n/r       0        82,218   10,662      1.99% / 2.28%   [16]
r78-recheck       7d770cb  sign-off      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r78-release       7d770cb  sign-off      +3.3      n/r       +5.3       n/r       0        82,218   10,662      n/r             [16]
r79               69d67e6  sign-off      +18.4     n/r       +3.6       n/r       0        104,778  13,669      2.41% / 2.91%   [16]
r79-recheck       da1622c  sign-off      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r79-release       da1622c  sign-off      +18.4     n/r       +3.6       n/r       0        104,778  13,669      n/r             [16]
r81-release       ef41d3d  sign-off      +18.4     n/r       +3.6       n/r       0        104,778  13,669      2.41% / 2.91%   [16]
r80-place         b8ad4ef  placement     +16.3     0         n/r        n/r       n/r      75,349   9,807       n/r             [16]
r80-cts           b8ad4ef  clock tree    +14.4     0         n/r        n/r       n/r      79,974   10,436      n/r             [16]
r80-grt           b8ad4ef  global route  +9.9      0         n/r        0         n/r      82,303   10,682      n/r             [16]
r80-route         3a67c8b  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r80-eco1          3a67c8b  ECO           +11.0     0         -12.4      n/r       n/r      82,303   10,682      n/r             [16]
r80-signoff1      3a67c8b  sign-off      +3.9      n/r       -7.2       n/r       n/r      n/r      n/r         n/r             [16]
r80-hold1         dbc2c93  ECO           n/r       n/r       n/r        n/r       1342507  n/r      n/r         n/r             [16]
r80-hold2         b2a089f  ECO           n/r       n/r       n/r        n/r       251      n/r      n/r         n/r             [16]
r80-hold3         a860065  ECO           n/r       n/r       n/r        n/r       251      n/r      n/r         n/r             [16]
r80-hold4         61b0d2a  ECO           n/r       n/r       n/r        n/r       525      n/r      n/r         n/r             [16]
r80-grt-hold      af52590  global route  +9.9      0         n/r        n/r       n/r      n/r      n/r         n/r             [16]
r82-premend       763daeb  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r82-function      763daeb  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r82-grt           fbde7ca  global route  +9.4      0         n/r        0         n/r      n/r      n/r         n/r             [16]
r82-route         fbde7ca  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r82-eco           fbde7ca  ECO           +4.4      0         +7.7       n/r       n/r      n/r      n/r         n/r             [16]
r82-signoff1      0920374  sign-off      +4.4      n/r       +7.7       n/r       0        81,168   10,561      n/r             [16]
r82-route2        a3317bb  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r82-eco2          a3317bb  ECO           +13.7     0         +7.0       n/r       n/r      n/r      n/r         n/r             [16]
r82-signoff2      a3317bb  sign-off      +13.7     n/r       +7.0       n/r       0        81,169   10,561      n/r             [16]
r82-release       d82a1b8  sign-off      +13.7     n/r       +7.0       n/r       0        81,169   10,561      2.04% / 2.29%   [16]
r83-grt           fbde7ca  global route  +12.1     0         n/r        0         n/r      n/r      n/r         n/r             [16]
r83-route         fbde7ca  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r83-eco           fbde7ca  ECO           +23.1     0         +2.4       n/r       n/r      n/r      n/r         n/r             [16]
r83-signoff1      8cd3a04  sign-off      +23.1     n/r       +2.4       n/r       0        n/r      13,576      n/r             [16]
r84-2p0-bench     d58f2f2  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r85-ir-trial      576eed9  sign-off      n/r       n/r       n/r        n/r       n/r      n/r      n/r         1.71% / 2.20%   [16]
r85-grt           576eed9  global route  +3.5      0         n/r        0         n/r      103,662  13,590      n/r             [16]
r85-route         576eed9  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r85-eco           576eed9  ECO           +17.7     0         +5.7       n/r       n/r      103,662  13,590      n/r             [16]
r85-signoff       b26fd07  sign-off      +17.7     n/r       +5.7       n/r       0        103,812  13,596      n/r             [16]
r85-release       f689446  sign-off      +17.7     n/r       +5.7       n/r       0        103,812  13,596      2.05% / 2.75%   [16]
r86-premend       7833f51  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r86-firstform     none     function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r86-function      7833f51  function      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r86-grt           7833f51  global route  +8.3      0         n/r        0         n/r      82,430   10,679      n/r             [16]
r87-grt           7833f51  global route  -6.7      -0.011    n/r        0         n/r      105,235  13,727      n/r             [16]
r87-route         674c765  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r87-eco           674c765  ECO           +17.3     0         +6.7       n/r       n/r      105,235  13,727      n/r             [16]
r86-route         674c765  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r86-eco           674c765  ECO           +15.5     0         +5.3       n/r       n/r      82,455   10,681      n/r             [16]
r87-signoff       d078dfc  sign-off      +17.3     n/r       +6.7       n/r       0        105,235  13,733      1.70% / 2.20%   [16]
r87-slew-probe    d078dfc  sign-off      n/r       n/r       n/r        n/r       n/r      n/r      n/r         n/r             [16]
r86-signoff       674c765  sign-off      +15.5     n/r       +5.3       n/r       0        82,455   10,687      1.59% / 1.84%   [16]
r86-release       79ab8b4  sign-off      +15.5     n/r       +5.3       n/r       0        82,455   10,687      1.98% / 2.29%   [16]
r88-grt           7cda5a8  global route  +13.3     0         n/r        0         n/r      n/r      n/r         n/r             [16]
r88-route         7cda5a8  detail route  n/r       n/r       n/r        0         0        n/r      n/r         n/r             [16]
r88-eco           7cda5a8  ECO           +25.2     0         +22.5      n/r       n/r      n/r      n/r         n/r             [16]
================  =======  ============  ========  ========  =========  ========  =======  =======  ==========  ==============  ======

[1] ``trial-synthesis.rst``, [2] ``placement-timing.rst``, [3] ``place.rst``,
[4] ``backend-first-pass.rst`` (with ``flow/backend.mk`` as in the commit that adds that record),
[5] ``full-pass.rst``, [6] ``second-pass.rst``, [7] ``third-pass.rst``, [8] ``fourth-pass.rst``, [9] ``fifth-pass.rst``, [10] ``sixth-pass.rst``, [11] ``seventh-pass.rst``, [12] ``eighth-pass.rst``, [13] ``four-lane-first-pass.rst``, [14] ``drop-estimate.rst``, [15] ``four-lane-closure.rst``, [16] ``stream-mend.rst``. Runs ``r11`` to ``r13`` used the grid of ``r07-place``; ``r14`` on have
the final grid. From ``r11`` on, hold is the worse of the two corners, each timed with one corner
loaded. For ``r18-final`` and ``r19-signoff`` the WNS is the func mode's at SS; ``r19-signoff``
also has -4.34 ns of output setup in the shift mode (``ctl_rst_n`` to the AXI4-Lite ready and
valid outputs), and its drop is the sign-off drop at the power-virus power scaled to 1.25 times
(``scripts/ir_per_rail.py``), where the placement rows give the estimate at 1.25 times the
estimated power. The DRC column counts the router's markers.
``r20-ir-trials`` gives sign-off's own drop analysis of the ``r18-final`` database with the
chosen grid and table placement, at the power-virus power times 1.25. ``r23-grt`` gives the
repair's own figures after global route, and ``r25-eco`` the slow-corner figures that the ECO
round read on the routed database before it was stopped.
The project's own checks were each seen to fail on a bad input (``own-checks.rst``).
``r38-hold-trial`` repaired FF hold from scratch on ``r32-cts``'s database, and ``r39-eco-trial``
and ``r40-tree-trial`` ran on the third layout's router database and placement. In ``r41-place``
the drop estimate is higher than in ``r31-place`` with the same grid (see the run record).
Fifth pass: ``r50-place`` to ``r50-signoff`` are one ``make signoff`` from a fresh clone with an
empty build folder, and ``r51-release`` the release run at the next commit, where every stage
was up to date. The ``r50-grt`` setup figure is the stage's report after the repair, the
legalization and the incremental global route, while the repair itself ended at +15.0 ps.
Sixth pass: ``r52`` built the layout again with ``make final`` from a fresh clone of ``7a18f6e``
with an empty build folder on another machine, and every figure equals ``r50``'s. ``r53-place``
to ``r53-release`` are one ``make signoff`` with ``--release`` from a fresh clone of the release
commit ``3b1b95c`` (tag ``v1.0``) with an empty build folder, and ``r54-record`` the sign-off
command with ``--record`` on that layout, which wrote ``runs/signoff.csv`` as committed.
Seventh pass (release 1.1): ``r55-eco-trial`` is the incremental ECO route on a copy of the
``r53`` final database, stopped by the router with DRT-1231 in its third pass (its DRC figure is
the router's count after the first pass). ``r55`` is one ``make release-1.1`` from a fresh clone
with an empty build folder, whose checkout moved from ``3cda1c0`` to ``6a32e02`` during its
global route; its 1.0 rows equal ``r53``'s. The ECO rows give the ECO's own figures at SS and FF
after its route (the threshold-swap rounds found nothing to swap), ``r56-record`` the sign-off
command with ``--record`` on that layout, and ``r57-eco-signoff`` ``make eco-signoff`` in a
fresh clone of ``bd31234`` with every stage up to date.
Eighth pass (release 1.1 with the changed nets routed alone): ``r58-held-trial`` is ``make
eco-signoff`` with the held route in the clone of ``r55``; its DRC figure is the sign-off routing
check's three markers (two shorts at the new flop and one corner spacing). ``r59`` is the same
with the placement test and the route check, in the same clone (its ECO route row gives the
ECO's own figures at SS and FF after the threshold-swap rounds, and its DRC figure the route
check's new markers after the second round), ``r59-record`` its sign-off run with ``--record``,
and ``r61-eco-signoff`` ``make eco-signoff`` with ``--release`` at the release commit, where every
stage was up to date. ``r60`` is ``make release-1.1 FLOW_CORES=12 SIGNOFF_FLAGS=--release`` in a fresh clone of ``6948624`` with an empty build folder (2 h 24 min 29 s, both configurations SIGNOFF PASS; lock not applicable there).
Four-lane derivative: ``r62`` is ``make four-lane-final`` with the first floorplan in the working
checkout. Its tree row is the stage's summary at SS, and its global-route row the setup repair's
last figure before the router's pin access crashed (at 8 threads and again at 1). ``r63-place``
is 1.0's placement built again for the drop trace, and ``r63-fixed`` the estimate with the idle
clock power counted once and the sign-off feed points, on that placement (1.25 times).
``r64`` is ``make four-lane-final`` and ``make four-lane-signoff`` in a fresh clone with an empty
build folder. Its global-route row gives the repair's own figures, and its drop columns at
placement the estimate (still with the recount) and at sign-off the sign-off drop at 1.25
times. Cells and area of the derivative's synthesis row exclude the macros.
``r65`` is ``make release-2.0`` in a fresh clone of ``bbbe866`` with an empty build folder, the
derivative's release run. ``r65-trial`` ran the same stage inputs in the working checkout and gave
the same placement, tree and global route; it was stopped in the first passes of detailed route
(2,879 router markers after the second) so that the release run's route had the memory. The
global-route row gives the repair's own figures (setup, and hold from the hold repair), and the
placement row's drop the corrected estimate. ``r65-route`` was stopped after its eighth pass,
with 65 markers for the third pass in a row, all in the ingress box. ``r66`` ranked the ingress
over a box of 45% and was stopped in its placement repair (its WNS is the repair's start), and
``r67`` spreads it in columns; both ran in the working checkout. ``r67-grt`` gives its repair's
last figure, unchanged from round 463 to round 658, when the run was stopped (from -162.2 ps).
``r68`` is ``make four-lane-signoff`` in the working checkout with the ingress guide off, so that
the placement is ``r64``'s again, and the tree's taps, the clock swap round, the measured output
arcs and the corrected drop estimate on. Its ECO stage stopped at first for want of the SDC path
(``91c3ac2``) and was stopped again to aim the swap round at 10 ps (``6a299b1``); the stages
before it stood up to date, and its ECO, final and sign-off rows are from ``6a299b1``. The
global-route row gives the repair's own figures, the placement row's drop the corrected estimate
and the sign-off row's the sign-off drop at 1.25 times (VSS a miss). Its sign-off row's
cells are the floorplan rules' count on the final database, without fill. ``r68-recheck`` is
``signoff run signoff/walnut_llr_4lane.toml --only rebuilt,clocks,ir`` on the same layout once its
views were committed and the port-skew row removed: ``rebuilt`` and ``clocks`` pass, ``ir`` is open
under its pending row. ``r69`` ran on copies of ``r68``'s final database in scratch folders, with
the scripts of ``four_lane/tap_fix``: ``r69-reroute`` moved the two rail-end clock buffers and
routed their nets again in place (``move_and_route.tcl``), stopped in the router's third pass with
204 markers after the second, and ``r69-moved-ir`` moved them without routing
(``move_buffers.tcl``) and ran the sign-off tool's ``ir`` group alone on that database, which is
not a layout. ``r69-tree`` is the tree stage with the dummy loads left out of the tap step
(``cfe5e29``'s ``four_lane/clock.patch``) on ``r68``'s placement in a scratch folder, and
``r69-tree-ir`` the ``ir`` group on ``r68``'s final database with three buffers moved to
``r69-tree``'s places without routing (``move_buffers.tcl``).
``r70`` is ``make release-2.0`` in a fresh clone of ``cfe5e29`` with an empty build folder; its
placement equals ``r68``'s and its tree ``r69-tree``'s, and its global route crashed in the
router's pin access during the setup repair (its row gives the repair's last figures before the
crash). ``r70-grt-again``, ``r70-grt-noclone`` (``SKIP_GATE_CLONING = 1``, stopped) and
``r70-grt-nopa`` (the stage's ``pin_access`` left out, as ``four_lane/route.patch`` does from
``35f726a``) ran the global-route stage alone on ``r70``'s tree in scratch folders; the
``r70-grt-nopa`` row gives the repair's own figures.
``r71`` is ``make release-2.0`` in ``r70``'s clone at ``e9d3411``, with the stages through the
tree up to date and the global route as ``r70-grt-nopa``; its final row gives the ECO stage's
figures (setup at SS after the check round, hold at FF). Its sign-off step stopped at the tool's
refusal of ``--release --record``; ``r71-record`` is ``signoff run
signoff/walnut_llr_4lane.toml --record`` on its layout, whose drop columns are the sign-off drop
at 1.25 times and whose cells are the floorplan rules' count without fill.
``r72`` is ``make release-2.0`` in a fresh clone of ``5c838de`` with an empty build folder on
another machine of the same kind; every figure through its ECO stage equals ``r71``'s, and it
was stopped in the final stage. Its global-route row gives the stage's summary. ``r73`` is
``make four-lane-signoff SIGNOFF_FLAGS=--record`` in ``r72``'s clone at ``fd4d45c``, where every
stage through detailed route stood up to date: the ECO stage ran with the slower clock cells of
early port registers, and the sign-off run wrote ``runs/signoff.csv`` as committed at
``425d9b6``. ``r73-recheck`` is ``signoff run signoff/walnut_llr_4lane.toml --release`` in
the same clone at ``425d9b6`` (views committed, ``signoff/pending`` empty) on ``r73``'s layout:
SIGNOFF PASS. It is not the release run, which builds every stage again from an empty folder.
``r74-function`` is ``make function eco-function four-lane-function`` on the stream mend.
``r74`` (four lanes) and ``r75`` (two lanes, release 1.2's flow) started from fresh clones of the
mended RTL; ``r74-cts`` gives the tree stage's figures before its repair, in which it was stopped,
and ``r75-cts`` those after it. Both were started again with the ingress's port registers changed
(``stream-mend.rst``).
``r76`` (four lanes) and ``r77`` (two lanes, release 1.2) are fresh clones of ``3d9cf51``;
``r77``'s detailed route was killed by the out-of-memory killer beside ``r76``'s sign-off run,
and its global-route row gives the repair's figures. It was routed again from its global route
alone (``r77-route2``; a first try was killed too, 14 minutes in, beside other sessions), and its
views and sign-off run were made at ``b1b96f4`` with the same stages up to date.
``r78-function`` is ``make function two-lane-function four-lane-function`` on the mend of review
row E6. ``r78`` (two lanes, release 1.2) is a fresh clone of ``dac4a37`` with an empty build
folder: ``r78-place`` had the new channel widths alone and was stopped after placement;
``r78-strip-trial`` ran global placement alone on its floorplan with a 6 um soft blockage down
channel 1, without timing or routability; the clone was then brought to ``bb872db`` and every
stage from the floorplan on ran again (``r78-place2`` on). ``r79`` (four lanes) is a fresh clone
of ``205c89e`` with an empty build folder. Both ran ``make two-lane-grt`` or ``make
four-lane-grt``, then the final stage once the other's detailed route had ended, so that only one
detailed route ran at a time (``r79``: 1 h 6 min, 37.7 GB; ``r78``: 56 min, 31.4 GB, on 8
threads each). Hold in their tree and global-route rows is not read (n/r): the stage summaries
give it before the ECO stage's repair. ``r78-place2``'s drop is the placement estimate, which read
``r77`` at 3.30% / 2.62% against its sign-off 1.98% / 2.29%.
The sign-off rows of ``r78`` and ``r79`` give the run of ``make two-lane-signoff`` or (``r79``,
whose first run was killed for memory) ``signoff run --record`` on the layout, with the sign-off
drop at 1.25 times, at the commit where the clone stood. ``r78-recheck`` and
``r79-recheck`` are ``--only rebuilt`` once the views were committed, and ``r78-release`` and
``r79-release`` ``signoff run --release`` in the same clones at that commit. ``r80`` is a fresh
clone of ``b8ad4ef`` with an empty build folder (four channels of 18.2 um with the soft strip).
``r81-release`` is ``make release-2.0`` in ``r79``'s clone at ``ef41d3d``, where every stage
stood up to date: release 2.0.
``r80-route`` and ``r80-eco1`` are ``make two-lane-final`` in ``r80``'s clone at ``3a67c8b``;
the hold of ``r80-eco1`` is the final report's at FF. ``r80-signoff1`` is ``make two-lane-signoff
SIGNOFF_FLAGS=--record`` on that layout, killed for memory after its power check: setup is the
tool's worst at SS (func, mbist, capture) and hold its worst at FF, on one endpoint. ``r80-hold1``
to ``r80-hold4`` are the ECO stage with ``two_lane/hold-buffers.patch`` at the commit named; their
DRC figure is the router's count inside that stage: at 60% of its first pass when stopped
(``r80-hold1``), at 90% when ``DRT-1231`` stopped it (``r80-hold2``, ``r80-hold3``), and after
its fourth pass (``r80-hold4``, stopped in its fifth). None of them reached the final stage.
``r80-grt-hold`` is ``flow/scripts/grt_hold.tcl`` in a scratch build on ``r80``'s global-route
database: its WNS is setup at SS after the hold cells went in. ``r82-premend`` is the lock, design
and bench checks at ``763daeb`` with ``rtl/smp_ingress.sv`` as before that commit's mend, and
``r82-function`` the function checks of every configuration at ``763daeb``.
``r82`` (two lanes, release 1.2) and ``r83`` (four lanes) are fresh clones of ``fbde7ca`` with
empty build folders on a machine started empty; their global routes ran side by side, and then
one detailed route at a time. ``r82-signoff1``, ``r82-signoff2`` and ``r83-signoff1`` are the
sign-off command with ``--record`` in groups (``--only``), at the commit where the clone stood
for its last group; ``r82-signoff1`` failed ``electrical`` on one net, and ``r83-signoff1`` failed
``ir`` on VSS (2.4247% at 1 x). ``r82-route2`` and ``r82-eco2`` are the route and every later
stage again from ``r82``'s global route, after the net split of ``a3317bb``. The hold of the ECO
rows is the final report's at FF (``r83-eco``: the clock rounds' session at FF). ``r82-release`` is ``make release-1.2`` in ``r82``'s clone at ``d82a1b8``, with every stage up to
date: release 1.2; its drop is the sign-off drop at 1.25 times.
``r84-2p0-bench`` is ``signoff run signoff/walnut_llr_4lane.toml --only design,bench`` in a clone of
``d58f2f2`` with ``rtl/`` of ``ef41d3d`` (release 2.0), after ``make four-lane-source``.
``r85-ir-trial`` is the ``power`` and ``ir`` checks on a copy of ``r83``'s final database with two
clock buffers moved by hand, not a layout (its drop is at 1 x).
``r85`` is ``r83``'s clone moved on to ``576eed9`` (synthesis, floorplan and placement up to date
by content); ``r85-signoff`` is the sign-off command with ``--record`` in groups, at the commit
where the clone stood for its last group, and ``r85-release`` is ``make release-2.1`` in that
clone at ``f689446``: release 2.1; its drop is the sign-off drop at 1.25 times.
``r86-premend`` is the bench check at two and four lanes with the locked testbench of ``7833f51``
and the RTL before that commit's mend; ``r86-firstform`` the same with a first form of the mend
that was not committed, and ``r86-function`` the function checks of every configuration at
``7833f51``.
``r86`` (two lanes, release 1.3) and ``r87`` (four lanes) are fresh clones of ``7833f51`` with
empty build folders on a machine started empty; their global routes ran side by side, then one
detailed route at a time, after both clones moved on to ``674c765`` (make targets only). The hold
of the ECO rows is the final report's (``r86-eco``: at SS; FF +6.7 ps). ``r86-signoff`` and
``r87-signoff`` are the sign-off command with ``--record`` in groups, at the commit where the
clone stood for its last group; their drop is at 1 x. ``r87-slew-probe`` is OpenSTA on
``r87-signoff``'s final database and TT parasitics with the leaf buffer of the slew miss swapped
and resized, not a layout. ``r86-release`` is ``make release-1.3`` in ``r86``'s clone at
``79ab8b4``, with every stage up to date: release 1.3; its drop is the sign-off drop at 1.25
times. ``r88`` is ``r87``'s clone moved on to ``7cda5a8`` (synthesis, floorplan and placement up
to date by content), built again from the tree; ``r88-eco``'s figures are its slow-corner session's (hold at SS), and
the run was stopped in the stage's fast-corner session.

