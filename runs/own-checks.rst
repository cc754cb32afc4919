The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately bad input and failed, in
scratch copies under ``build/``.

``model/check_float.py --ka-factor 0.995`` scales the 4A constants by 0.995 (a 0.02 dB error)
and exits with 1::

   FAIL qam64 10 dB: SINR error out of range in 2 layers
   FAIL qam256 15 dB: SINR error out of range in 2 layers

``model/gen_cases.py --out COPY --check`` on a copy of ``tests/cases`` with one hex digit of
``qam64/llr.hex`` changed exits with 1::

   differs qam64/llr.hex
   build/lead/selftest/cases: 6 cases, FAIL

``scripts/check_floorplan.tcl`` on a copy of the placed database of ``r05-place-hier`` with one
FIFO macro turned to R180 exits with 1::

   FAIL macros               12 macros u_llr_buffer/u_sram_high/u_macro R180, ...
   check_floorplan: 1 failed

The same script on a copy with the ground pin of one FIFO macro disconnected fails the supplies
item. Its first run on the real placed database failed it too, which found the repair buffers
without supply connections (``place.rst``)::

   FAIL supplies             10469 supply pins off VDD and VSS u_llr_gen/u_llr_calc/place11981/VDD ...
   check_floorplan: 1 failed
