import numpy as np

from model import abf_model
from model.abf_model import BEAMS, CHANNELS, SUBBANDS

STEERING_AMPLITUDE = 0.9


def array_response(degrees):
    # half-wavelength line array
    return np.exp(1j * np.pi * np.arange(CHANNELS) * np.sin(np.radians(degrees)))


def beam_direction(subband, beam):
    return -50.0 + 25.0 * beam + subband


def interferer_direction(subband):
    return 60.0 - 2.0 * subband


def steering_words(subband, beam):
    values = STEERING_AMPLITUDE * array_response(beam_direction(subband, beam))
    i = np.round(values.real * 2048).astype(int)
    q = np.round(values.imag * 2048).astype(int)
    return [abf_model.steering_word(int(x), int(y)) for x, y in zip(i, q)]


def steering_table():
    # address order {subband, beam, channel}
    table = []
    for subband in range(SUBBANDS):
        for beam in range(BEAMS):
            table.extend(steering_words(subband, beam))
    return table


def snapshot_samples(generator, subband, count, interferer_amplitude=0.25, noise=0.01):
    # rows of 16 complex integers on the 16-bit scale
    response = array_response(interferer_direction(subband))
    gains = (generator.standard_normal(count) + 1j * generator.standard_normal(count)) / np.sqrt(2)
    noise_values = noise * (generator.standard_normal((count, CHANNELS))
                            + 1j * generator.standard_normal((count, CHANNELS)))
    values = interferer_amplitude * gains[:, None] * response[None, :] + noise_values
    i = np.clip(np.round(values.real * 32768), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(values.imag * 32768), -32768, 32767).astype(np.int64)
    return i + 1j * q


def snapshot_word(row):
    return abf_model.snapshot_word([(int(value.real), int(value.imag)) for value in row])
