import numpy as np

import ifd_model


def complex_matrix(matrix):
    return np.array([[complex(real, imag) for real, imag in row] for row in matrix])


def reference_decomposition(matrix):
    values, vectors = np.linalg.eigh(complex_matrix(matrix))
    order = np.argsort(-values, kind="stable")
    return values[order], vectors[:, order]


def off_diagonal_norm(matrix):
    return np.sqrt(np.sum(np.abs(matrix) ** 2) - np.sum(np.abs(np.diag(matrix)) ** 2))


def rotation(matrix, p, q):
    a = matrix[p, q]
    if a == 0:
        return None
    phase = np.angle(a)
    difference = matrix[q, q].real - matrix[p, p].real
    theta = 0.5 * np.arctan(2 * abs(a) / abs(difference)) if difference != 0 else np.pi / 4
    if difference < 0:
        theta = -theta
    c, s = np.cos(theta), np.sin(theta)
    return np.array([[c, -s * np.exp(1j * phase)], [s, c * np.exp(1j * phase)]])


def double_jacobi(matrix, rot_units=4, sweeps=ifd_model.SWEEPS, observe=None):
    # Same pair list and turns as the array, with exact angles and no rounding.
    work = complex_matrix(matrix)
    vectors = np.eye(ifd_model.BEAMS, dtype=complex)
    for turn, pairs in enumerate(ifd_model.turn_schedule(rot_units, sweeps)):
        rotations = [(p, q, rotation(work, p, q)) for p, q in pairs]
        for p, q, g in rotations:
            if g is not None:
                work[[p, q], :] = g @ work[[p, q], :]
        for p, q, g in rotations:
            if g is not None:
                work[:, [p, q]] = work[:, [p, q]] @ g.conj().T
                vectors[:, [p, q]] = vectors[:, [p, q]] @ g.conj().T
        if observe is not None:
            observe(turn, work, vectors)
    return np.real(np.diag(work)), vectors
