#!/usr/bin/env python3
"""Bit-exact reference model of the receive front end and the correlator of exc_core.

FrontEndModel follows exc_rx_front edge by edge for its control (phase counter,
reload, settling, valid flag and the transfer into clk_smp) and computes the
decimated samples from the CIC impulse response, so the integrator and comb
arithmetic of the RTL is checked against an independent formula.

CorrelatorModel follows exc_corr one cancelled sample at a time: halfband
decimation, 8-bit quantization, history, correlation sum by its definition,
peak search over windows, ERROR_POWER and RX_COUNT.
"""

import argparse
import sys
from collections import namedtuple

import numpy as np

FRAME_CYCLES = 112
SLOT_CYCLES = 56

# front end
ADC_BITS = 14
CIC_STAGES = 4
DECIMATION = 28
CIC_WIDTH = 33
RX_SHIFT = 17
SETTLE_DECIMATIONS = 5

# frame cycles of the front end schedule (first slot, the second is 56 later)
RX_PHASE_CYCLE = 40
RELOAD_CYCLE = 44
NEWEST_SAMPLE_CYCLE = 32
LOAD_CYCLE = 54
READ_CYCLE = 0

# halfband: passband to the edge of the HD sidebands at the slot rate,
# odd-phase pair coefficients and centre in units of 2^-9
SLOT_RATE_HZ = 83.349e6 / SLOT_CYCLES
HALFBAND_PASSBAND_HZ = 198e3
HALFBAND_PAIRS = (155, -34, 7)
HALFBAND_CENTRE = 256
HALFBAND_TAPS = 11
QUANTIZE_SHIFT = 14
QUANTIZE_ROUNDING = 1 << (QUANTIZE_SHIFT - 1)
SAMPLE_LIMIT = 127

# correlator
HISTORY_LENGTH = 2560
SUM_LENGTH = 112
WINDOW_LENGTH = 2160
LAG_MIN = 1
LAG_MAX = 2048
HISTORY_COUNT_MAX = 2048

# error power
POWER_BLOCK = 256
COUNT_MASK = 0xFFFFFFFF


def cic_response():
    """Impulse response of the 4-stage, 28x CIC, 109 taps, sum 28**4."""
    box = np.ones(DECIMATION, dtype=np.int64)
    response = np.array([1], dtype=np.int64)
    for _ in range(CIC_STAGES):
        response = np.convolve(response, box)
    return response


def mix(sample, phase):
    """fs/4 mix of one ADC sample by exp(-j*pi*phase/2), phase 0..3."""
    return ((sample, 0), (0, -sample), (-sample, 0), (0, sample))[phase & 3]


def cic_sample(mixed_i, mixed_q, newest):
    """Decimated sample whose newest mixed input has index newest."""
    response = cic_response()
    first = newest - len(response) + 1
    if first < 0:
        raise ValueError("not enough ADC samples before index %d" % newest)
    window_i = np.asarray(mixed_i[first:newest + 1], dtype=np.int64)[::-1]
    window_q = np.asarray(mixed_q[first:newest + 1], dtype=np.int64)[::-1]
    return (int(np.dot(response, window_i)) >> RX_SHIFT,
            int(np.dot(response, window_q)) >> RX_SHIFT)


ReadEvent = namedtuple("ReadEvent", "edge rx_i rx_q rx_valid")


class FrontEndModel:
    """exc_rx_front with the frame sequencer's rx_phase, edge by edge.

    Time counts clk_smp rising edges from 0. clk_adc rises with every even
    clk_smp edge, so ADC sample g is the one captured at clk_smp edge 2g.
    frame_starts lists the edges after which frame cycle 0 begins (always
    even). Each reset is given as (assert, last): the synchronized reset goes
    low after edge assert and holds the flops through edge last. A clk_smp
    reset also stops the frames until the next start.
    """

    def __init__(self, adc, frame_starts, adc_resets=(), smp_resets=()):
        self.adc = np.asarray(adc, dtype=np.int64)
        self.frame_starts = sorted(frame_starts)
        self.adc_resets = list(adc_resets)
        self.smp_resets = list(smp_resets)

    @staticmethod
    def _held(resets, edge):
        return any(first < edge <= last for first, last in resets)

    def _frame_cycle(self, edge):
        """Frame cycle of the clk_smp cycle that follows edge, None without frames."""
        start = None
        for candidate in self.frame_starts:
            if candidate <= edge:
                start = candidate
        if start is None:
            return None
        if any(start <= first <= edge for first, _ in self.smp_resets):
            return None
        return (edge - start) % FRAME_CYCLES

    def run(self, last_edge):
        """Return the ReadEvent seen in frame cycles 2 and 58 up to last_edge."""
        samples = len(self.adc)
        mixed_i = np.zeros(samples, dtype=np.int64)
        mixed_q = np.zeros(samples, dtype=np.int64)

        # clk_adc state
        count = 0
        settle = 0
        adc_valid = False
        phase_load = False
        data = None
        newest = None

        # clk_smp state
        sync1 = False
        sync2 = False
        rx_valid = False
        rx_data = (0, 0)
        rx_phase = False

        events = []
        for edge in range(last_edge + 1):
            cycle_before = self._frame_cycle(edge - 1)
            cycle_after = self._frame_cycle(edge)

            # asynchronous resets act before the edge
            adc_held = self._held(self.adc_resets, edge)
            smp_held = self._held(self.smp_resets, edge)
            if adc_held:
                count = 0
                settle = 0
                adc_valid = False
                phase_load = False
            if smp_held:
                sync1 = False
                sync2 = False
                rx_valid = False
                rx_data = (0, 0)

            if cycle_before is not None and cycle_before % SLOT_CYCLES == 2:
                events.append(ReadEvent(edge, rx_data[0], rx_data[1], rx_valid))

            old_adc_valid = adc_valid
            old_data = data

            if edge % 2 == 0:
                sample = edge // 2
                if not adc_held:
                    reload = phase_load
                    decimate = count == DECIMATION - 1
                    load = count == 4
                    # settling counts decimations that coincide with a reload,
                    # and only while the frames run
                    stopped = smp_held or cycle_before is None
                    restart = reload != decimate or stopped
                    if stopped:
                        adc_valid = False
                    elif load:
                        adc_valid = settle == SETTLE_DECIMATIONS
                        data = cic_sample(mixed_i, mixed_q, newest) if adc_valid else None
                    if restart:
                        settle = 0
                    elif decimate and settle < SETTLE_DECIMATIONS:
                        settle += 1
                    if decimate:
                        newest = sample - 6
                    count = 0 if reload or decimate else count + 1
                    phase_load = rx_phase
                # the sample captured at this edge is mixed with the count set here
                if sample < samples:
                    mixed_i[sample], mixed_q[sample] = mix(int(self.adc[sample]), count)

            if not smp_held:
                if cycle_before is not None and cycle_before % SLOT_CYCLES == READ_CYCLE:
                    rx_valid = sync2
                    if sync2:
                        rx_data = old_data
                sync2 = sync1
                sync1 = old_adc_valid
            rx_phase = (not smp_held and cycle_after is not None
                        and cycle_after % SLOT_CYCLES in (RX_PHASE_CYCLE, RX_PHASE_CYCLE + 1))
        return events


def halfband_response():
    """The 11 taps of the halfband, in units of 2^-9."""
    taps = [0] * HALFBAND_TAPS
    centre = HALFBAND_TAPS // 2
    taps[centre] = HALFBAND_CENTRE
    for offset, coefficient in zip((1, 3, 5), HALFBAND_PAIRS):
        taps[centre - offset] = coefficient
        taps[centre + offset] = coefficient
    return taps


def quantize(accumulator):
    value = (accumulator + QUANTIZE_ROUNDING) >> QUANTIZE_SHIFT
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, value))


SampleRecord = namedtuple(
    "SampleRecord",
    "index z_i z_q sum_re sum_im metric eligible time",
)

State = namedtuple(
    "State",
    "corr_peak corr_peak_time corr_valid error_power rx_count",
)


class CorrelatorModel:
    """exc_corr driven with one call of slot() per cancelled sample slot.

    slot() takes the slot (0 for frame cycle 55, 1 for frame cycle 111), the
    cancelled sample and its err_valid, the CYCLE_COUNT of that cycle, and the
    corr_lag value that the correlator samples while it processes the
    decimated sample formed by a valid second-slot sample. write_lag() and
    set_enable() are called when CORR_LAG is written and when corr_enable
    changes, between the samples. A write that arrives while a decimated
    sample is processed, after the lag is sampled and before the window
    ends, is given to slot() as write_during instead, and a short low pulse
    of corr_enable there as enable_pulse.
    """

    def __init__(self):
        self.odd = [(0, 0)] * 3
        self.even = [(0, 0)] * 6
        self.history = []
        self.first_add = None
        self.window_count = 0
        self.window_max = 0
        self.window_time = 0
        self.corr_peak = 0
        self.corr_peak_time = 0
        self.corr_valid = 0
        self.enable = 1
        self.restart_pending = False
        self.power_sum = 0
        self.power_count = 0
        self.error_power = 0
        self.rx_count = 0
        self.records = []

    def state(self):
        return State(self.corr_peak, self.corr_peak_time, self.corr_valid,
                     self.error_power, self.rx_count)

    def _decimate(self):
        # odd taps pair x(2m-2k) with x(2m-10+2k), the centre is x(2m-5)
        even = self.even
        result = []
        for part in (0, 1):
            accumulator = HALFBAND_CENTRE * self.odd[2][part]
            accumulator += HALFBAND_PAIRS[0] * (even[2][part] + even[3][part])
            accumulator += HALFBAND_PAIRS[1] * (even[1][part] + even[4][part])
            accumulator += HALFBAND_PAIRS[2] * (even[0][part] + even[5][part])
            result.append(quantize(accumulator))
        return tuple(result)

    def _product(self, index, lag):
        z = self.history[index]
        w = self.history[index - lag]
        return (z[0] * w[0] + z[1] * w[1], z[1] * w[0] - z[0] * w[1])

    def write_lag(self):
        """CORR_LAG written: corr_valid clears at once and the next sample restarts the sum."""
        self.restart_pending = True
        self.corr_valid = 0

    def set_enable(self, enable):
        """corr_enable 0 in any cycle, however short, acts as a write of CORR_LAG."""
        self.enable = enable
        if not enable:
            self.write_lag()

    def _correlate(self, time, lag, write_during, enable_pulse):
        index = len(self.history) - 1
        if not self.enable or self.restart_pending:
            self.first_add = None
            self.window_count = 0
            self.restart_pending = False
        if self.enable and self.first_add is None and min(index, HISTORY_COUNT_MAX) >= lag:
            self.first_add = index
        if write_during:
            self.write_lag()
        if enable_pulse:
            self.set_enable(0)
            self.set_enable(1)
        z_i, z_q = self.history[index]
        if self.first_add is None:
            self.records.append(SampleRecord(index, z_i, z_q, 0, 0, 0, False, time))
            return
        # the sum by its definition, not by running update
        start = max(self.first_add, index - SUM_LENGTH + 1)
        sum_re = 0
        sum_im = 0
        for k in range(start, index + 1):
            product = self._product(k, lag)
            sum_re += product[0]
            sum_im += product[1]
        metric = abs(sum_re) + abs(sum_im)
        eligible = index - self.first_add >= SUM_LENGTH - 1
        self.records.append(SampleRecord(index, z_i, z_q, sum_re, sum_im, metric, eligible, time))
        if not eligible:
            return
        if self.window_count == 0 or metric > self.window_max:
            self.window_max = metric
            self.window_time = time
        if self.window_count == WINDOW_LENGTH - 1:
            # a window of the old sum that ends after a write or a disable loads nothing
            if not self.restart_pending:
                self.corr_peak = self.window_max
                self.corr_peak_time = self.window_time
                self.corr_valid = 1
            self.window_count = 0
        else:
            self.window_count += 1

    def slot(self, second, err_i, err_q, err_valid, time, lag=LAG_MAX, write_during=False,
             enable_pulse=False):
        if not err_valid:
            return None
        self.rx_count = (self.rx_count + 1) & COUNT_MASK
        self.power_sum += abs(err_i) + abs(err_q)
        self.power_count += 1
        if self.power_count == POWER_BLOCK:
            self.error_power = self.power_sum
            self.power_sum = 0
            self.power_count = 0
        if not second:
            self.odd = [(err_i, err_q)] + self.odd[:2]
            return None
        self.even = [(err_i, err_q)] + self.even[:5]
        self.history.append(self._decimate())
        self._correlate(time, lag, write_during, enable_pulse)
        return self.records[-1]


def halfband_figures(points=4001):
    """Passband ripple and stopband attenuation of the halfband in dB."""
    taps = np.array(halfband_response(), dtype=float) / 512.0
    offsets = np.arange(len(taps)) - len(taps) // 2
    frequency = np.linspace(0.0, 0.5, points)
    response = np.abs(np.cos(2 * np.pi * np.outer(frequency, offsets)) @ taps)
    edge = HALFBAND_PASSBAND_HZ / SLOT_RATE_HZ
    passband = response[frequency <= edge]
    stopband = response[frequency >= 0.5 - edge]
    return (20 * np.log10(passband.min()), 20 * np.log10(passband.max()),
            -20 * np.log10(stopband.max()))


def main(argv=None):
    parser = argparse.ArgumentParser(description="receive path model: filter responses")
    parser.add_argument("what", choices=("cic", "halfband"))
    arguments = parser.parse_args(argv)
    taps = cic_response() if arguments.what == "cic" else halfband_response()
    for tap in taps:
        print(int(tap))
    if arguments.what == "halfband":
        low, high, attenuation = halfband_figures()
        print("passband %.3f to %.3f dB, stopband attenuation %.1f dB" % (low, high, attenuation))
    return 0


if __name__ == "__main__":
    sys.exit(main())
