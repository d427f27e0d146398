# Model image accuracy

The fixed-point model was compared with the double-precision gridding and FFT on all 32 channels
of every project sky, 256 antennas, first dump. The figure is the peak magnitude of the
double-precision image over the RMS of the difference across all 65,536 pixels. The specification
requires at least 50 dB, and every channel of every sky meets it. The lowest figure is 56.3 dB
(diffuse band at 50 MHz).

```
make model-accuracy MODEL_BUILD=build/modelw/model
```

This runs `python3 -m model.accuracy --jobs 2 --table build/modelw/model/accuracy_table.md`. It was
run on commit 1adaa96 with the working tree of the 4-bit product shift (s_c 0 to 15), and took
139 s in two processes. The mixed_points sky carries receiver noise of 3,000 counts RMS per part
(12.5% of its peak visibility) and five flagged antennas (3, 17, 100, 201, 255), the diffuse_band
sky 1,500 counts and four flagged antennas (0, 64, 128, 129). Both the model and the reference see
the same noisy samples and flags. The east_west_zenith sky is new. The regular_grid sky of the
top-level cases (tests/cases/top) was picked up as well. The half_cell sky sets its channel scales
directly, so its frequency column is the frequency that the scale stands for.

## Results

Worst figure in dB per sky and channel range:

| Sky | Noise (counts) | Flagged antennas | ch 0-7 | ch 8-15 | ch 16-23 | ch 24-31 |
|---|---|---|---|---|---|---|
| diffuse_band | 1,500 | 4 | 56.3 | 73.3 | 78.4 | 79.4 |
| east_west_zenith | 0 | 0 | 65.2 | 71.7 | 76.5 | 73.3 |
| gaussian | 0 | 0 | 66.7 | 64.9 | 64.0 | 69.1 |
| half_cell | 0 | 0 | 77.6 | 77.6 | 77.6 | 77.6 |
| mixed_points | 3,000 | 5 | 77.9 | 82.3 | 83.6 | 82.6 |
| one_band | 0 | 0 | 60.5 | 69.5 | 74.8 | 72.0 |
| regular_grid | 0 | 0 | 81.1 | 81.1 | 81.1 | 81.1 |
| zenith_bright | 0 | 0 | 75.8 | 84.1 | 85.0 | 85.8 |

No channel set `grid_sat` or `fft_sat`. The lowest channels were:

| Sky | Channel | MHz | s_c | E | Peak | Error (dB) |
|---|---|---|---|---|---|---|
| diffuse_band | 0 | 50.0 | 8 | 14 | 3813 | 56.3 |
| one_band | 0 | 50.0 | 11 | 15 | 4608 | 60.5 |
| one_band | 1 | 59.7 | 11 | 15 | 4507 | 61.1 |
| diffuse_band | 2 | 69.4 | 7 | 13 | 7571 | 62.0 |
| diffuse_band | 1 | 59.7 | 7 | 13 | 7523 | 62.2 |
| gaussian | 16 | 204.8 | 4 | 12 | 10624 | 64.0 |

The run printed per sky:

```
diffuse_band     worst 56.3 dB pass, noise 1500, 4 antennas flagged, 32 channels (38 s)
east_west_zenith worst 65.2 dB pass, noise 0, 0 antennas flagged, 32 channels (38 s)
gaussian         worst 64.0 dB pass, noise 0, 0 antennas flagged, 32 channels (29 s)
half_cell        worst 77.6 dB pass, noise 0, 0 antennas flagged, 32 channels (30 s)
mixed_points     worst 77.9 dB pass, noise 3000, 5 antennas flagged, 32 channels (31 s)
one_band         worst 60.5 dB pass, noise 0, 0 antennas flagged, 32 channels (32 s)
regular_grid     worst 81.1 dB pass, noise 0, 0 antennas flagged, 32 channels (39 s)
zenith_bright    worst 75.8 dB pass, noise 0, 0 antennas flagged, 32 channels (39 s)
8 passed, 0 failed
```

The previous run covered five channels per sky and took 83 s on one core. A sky now takes 29 to
39 s for all 32 channels, so the full run stays near two minutes in two processes, and nothing had
to be vectorized.

The product shift rule now chooses s_c from 0 to 15. This changes s_c only where 7 did not hold
full-scale data: channel 0 of the dense core (8 instead of 7) and every channel of the east-west
line (8 to 11). The larger shift costs the low-amplitude one_band sky precision at the lowest
channels (channel 0 from 64.3 to 60.5 dB), because its peak visibility of 2,000 uses a sixteenth of
the range that s_c is sized for. The figure stays 10 dB above the limit.

## East-west line at full scale

The first run gave the one_band sky the same full-scale amplitude as the others (peak visibility 30,000) and failed. Every baseline of the east-west line falls into a strip a few cells high, so at 50 MHz the kernel weights that land on the densest cell add up to about 7,300. The product shift rule found no shift in 0 to 7 that holds full-scale data (the bound at `s_c = 7` is 14.3 times the accumulator range at 50 MHz, 2.5 times at 205 MHz and 1.05 times at 350 MHz). The accumulators saturated, `grid_sat` was set and the images were wrong as flagged.

| one_band channel | Full scale (30,000) | Peak visibility 2,000 |
|---|---|---|
| 0 (50 MHz) | 18.3 dB, grid_sat | 64.3 dB |
| 8 (127 MHz) | 25.3 dB, grid_sat | 73.5 dB |
| 16 (205 MHz) | 37.0 dB, grid_sat | 75.7 dB |
| 24 (282 MHz) | 80.0 dB | 80.3 dB |
| 31 (350 MHz) | 78.4 dB | 78.7 dB |

The flag behaved as intended, so the design was left alone at first, and the one_band case was given a peak visibility of 2,000. The product shift then grew to 4 bits. The east_west_zenith sky (a full-scale point source at zenith over the same layout, the worst case for the densest cell) now gets s_c 11 at 50 MHz and images every channel without a saturation flag, at 65.2 dB or better. `make model-headroom` keeps this as a check, and it fails with the shift limited to 3 bits (grid_sat, 17.8 dB at 50 MHz).

## Diffuse band at 50 MHz

The diffuse band at 50 MHz has the least margin. Its short spacings carry the total flux, so the centre of band 3 reaches 2^22 and sets a band exponent of 6, while the image peak is spread along the band and is only 28% of the bound B (3,898 counts). The error was traced by replacing one stage at a time with floating point on this channel.

| Variant | Error (dB) |
|---|---|
| Model as built | 56.3 |
| Reference built from the model's own records (Q.7 u and v, 16-bit Stokes I, table kernel) | 56.5 |
| Column pass transform in floating point | 56.6 |
| Row pass transform in floating point | 60.7 |

The loss is therefore in the band scaling and the row pass (17-bit outbox and eight rounded halvings), not in the ingest, the column pass or the final rounding. The margin of 6 dB was accepted, and no width was changed. With s_c = 8, receiver noise and four flagged antennas the channel gives 56.3 dB again.

## Not checked

One dump per sky was run. Receiver noise and flagged antennas were applied to two skies, and a
flagged channel was not run, because its image is empty and has no figure. The whole-metre layout
was run only with the half_cell scales. The noise and flag keys of the sky files are read by the
accuracy run alone, so the top-level testbench cases do not carry them.

## Release commit 667b779

`make release` ran `make model-accuracy` on a fresh clone of commit 667b779 in 151 s. Every sky
passed with the figures above (worst 56.3 dB on `diffuse_band`, 81.1 dB on `regular_grid`).

## Release 1.1 commit e00ab65

`make model-accuracy` runs every sky at 256 and at 264 antennas. The 264-antenna layouts keep the
first 256 rows of each 256-antenna layout and add eight antennas (on the dense core, at 20 m from
the centre, 22.5 degrees plus multiples of 45 degrees). Worst figure over all 32 channels in the
release run of e00ab65 (16 passed, 0 failed, no image with `grid_sat` or `fft_sat`):

| Sky | 256 antennas | 264 antennas |
|---|---|---|
| diffuse_band | 56.3 dB | 56.3 dB |
| east_west_zenith | 65.2 dB | 66.0 dB |
| gaussian | 64.0 dB | 64.3 dB |
| half_cell | 77.6 dB | 78.1 dB |
| mixed_points | 77.9 dB | 73.5 dB |
| one_band | 60.5 dB | 60.6 dB |
| regular_grid | 81.1 dB | 81.6 dB |
| zenith_bright | 75.8 dB | 76.0 dB |

At 264 antennas the largest full-scale cell sum is 0.98 of the 24-bit accumulator on the dense core
(`make model-headroom`), and channels 1, 9 and 29 take one more step of s_c than at 256.

## Release commit 196b3e4

`make model-accuracy` in the release run of commit 196b3e4 passed in 579 s with the table above
(16 passed, 0 failed, worst 56.3 dB at both station sizes). The model did not change after e00ab65.

## Release commit 3346967

`make model-accuracy` on commit 3346967 passed in 246 s with the same table (16 passed, 0 failed,
worst 56.3 dB at both station sizes). The model now carries the whole `CORR_HEADROOM` and sends an
exponent above 127 as 127, which none of these skies reaches.
