These cases are generated, so edit the generator and never a case.
They are written by `make model-cases`, which runs model/generate_cases.py.
The script format and the tap files are described in the specification, section Test cases.
The target layers are written into build/model/cases by `make model-target-cases` and are not committed, because with their taps they take about 41 MB.

| Case | Files | Bytes | Contents |
|---|---|---|---|
| odd_5x7 | 11 | 20330 | odd size, all edges padded, partial edge tiles |
| odd_9x13_nopad | 11 | 45884 | odd size without padding, two passes, padded output pitch |
| pad_top_left | 11 | 71749 | top and left padding only |
| pad_bottom_right | 11 | 14142 | bottom and right padding only |
| pad_top_right | 11 | 17187 | top and right padding only, narrow map |
| pad_bottom_left_cin1 | 11 | 18198 | one input channel, bottom and left padding |
| cin37_cout7 | 11 | 235126 | 37 input channels over two bank words, three passes of one group |
| cin64 | 11 | 263051 | 64 input channels, two passes |
| cout1 | 11 | 15934 | one output channel, block width above the output width |
| groups_multi_pass | 11 | 249171 | seven groups in passes of three, three and one |
| column_blocks | 11 | 70347 | three column blocks of 8, 8 and 5 output columns, two passes |
| column_blocks_nopad | 11 | 29365 | four column blocks of four output columns, no padding |
| column_blocks_tall | 11 | 29573 | column blocks without padding whose last tile row ends six rows above the bottom |
| ring_wrap | 11 | 547494 | rows of 200 words, so ten slots hold a map of 14 rows and the ring wraps |
| cin6_cout3 | 11 | 21266 | 8x8, 6 to 3 channels in one pass, the short layer of the start sweep |
| limiter_off | 11 | 83793 | limiter disabled |
| limiter_min | 11 | 5936 | limiter at its smallest step of 1/16 byte per cycle |
| limiter_max | 11 | 24436 | limiter at its largest setting, small values |
| cin512_extreme | 11 | 1096043 | 512 input channels at the accumulator and convolution bounds, two passes through a single weight slot |
| limiter_host_traffic | 5 | 9298 | limiter 5.0 on a layer bound by its weights, host SDRAM writes and reads while it runs, engine bytes per cycle within 1 % of the setting |
| resident_sequence | 35 | 251046 | input and weights loaded, then reused together and one at a time, then mismatching resident starts refused |
| status_registers | 11 | 17905 | a trace clear and TRACE_STATUS, the first trace record and RESIDENCY after a layer, SCRATCH and an unlisted offset |
| refused_01_size | 11 | 18531 | descriptors refused with code 0x01, then a valid layer |
| refused_02_channels | 11 | 29640 | descriptors refused with code 0x02, then a valid layer |
| refused_03_groups | 11 | 25436 | descriptors refused with code 0x03, then a valid layer |
| refused_04_output_empty | 11 | 13231 | descriptors refused with code 0x04, then a valid layer |
| refused_05_block | 11 | 31402 | descriptors refused with code 0x05, then a valid layer |
| refused_06_strip | 11 | 49151 | descriptors refused with code 0x06, then a valid layer |
| refused_07_alignment | 11 | 50530 | descriptors refused with code 0x07, then a valid layer |
| f23_odd_5x7 | 11 | 25190 | F(2,3), odd size, all edges padded, partial edge blocks |
| f23_odd_7x7 | 11 | 76286 | F(2,3), 7x7 with padding, two passes, the second group with one lane |
| f23_odd_9x13_nopad | 11 | 63841 | F(2,3), odd size without padding, a lane with one channel, padded pitches |
| f23_pad_top | 11 | 16093 | F(2,3), top padding only |
| f23_pad_bottom | 11 | 13503 | F(2,3), bottom padding only |
| f23_pad_left | 11 | 20132 | F(2,3), left padding only, one full group |
| f23_pad_right | 11 | 14103 | F(2,3), right padding only, one input channel |
| f23_cin37_cout7 | 11 | 269223 | F(2,3), 37 input channels to 7, two passes, the last lane with one channel |
| f23_cin3_cout1 | 11 | 13371 | F(2,3), one output channel, so half 1 of the only lane is empty |
| f23_cin64_cout13 | 11 | 386780 | F(2,3), 64 input channels to 13 in one pass of three groups |
| f23_column_blocks | 11 | 197238 | F(2,3), three column blocks of 8, 8 and 5 output columns, two passes |
| f23_column_blocks_nopad | 11 | 62302 | F(2,3), four column blocks of four output columns, no padding |
| f23_groups_multi_pass | 11 | 224853 | F(2,3), seven groups in passes of three, three and one, the last with one channel |
| f23_limiter_off | 11 | 120226 | F(2,3), limiter disabled |
| f23_limiter_min | 11 | 8618 | F(2,3), limiter at its smallest step of 1/16 byte per cycle |
| f23_strip | 11 | 385166 | F(2,3) with four row slots, refused in F(4,3), and refused with three |
| f23_resident_sequence | 35 | 356056 | F(2,3) input and weights loaded, then reused together and one at a time, then a weights-resident start in F(4,3) refused |
| f23_mode_sequence | 29 | 177961 | F(4,3), F(2,3) and F(4,3) back to back on the resident input, then an F(2,3) start with the F(4,3) weights resident refused |
| f23_long_run | 18 | 703998 | F(2,3), 273 output channels in one pass of 46 groups, so every pixel is a run of 35 beats written as two bursts, then again resident at limiter 0x02 |
| f23_ring_tight | 11 | 813679 | F(2,3), rows of 350 pixels in five row slots, so the ring wraps every two or three tile rows |
