#!/usr/bin/env python3
# Offset of Lwin from the log code of a weak window's mean sample power

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sea_spike_model import log_code, spectral_figures

WINDOWS = 2000
SEED = 2026

# Draw clean windows of white Gaussian clutter at each mean sample power
random.seed(SEED)
for power in (1e5, 1e4, 1e3, 1e2, 1e1):
    sigma = math.sqrt(power / 2)
    differences = []
    for _ in range(WINDOWS):
        window = [(round(random.gauss(0, sigma)), round(random.gauss(0, sigma))) for _ in range(16)]
        mean_power = sum(i * i + q * q for i, q in window) / 16
        if mean_power < 1:
            continue
        figures = spectral_figures(window, False, 0, 0, seeded=False)
        differences.append(figures["lwin"] - log_code(int(round(mean_power))))

    # Report the difference in codes and its largest value in dB
    rms = math.sqrt(sum(d * d for d in differences) / len(differences))
    mean = sum(differences) / len(differences)
    largest = max(differences)
    print("mean sample power %g: %d windows, Lwin minus the log code of the mean: mean %+.1f, rms %.1f, "
          "largest %d codes (%.2f dB)" % (power, len(differences), mean, rms, largest,
                                         largest / 1024 * 10 * math.log10(2)))
