import numpy as np

BINS = 128


class Config:
    def __init__(self, threshold=128, alpha_shift=4, lambda_shift=10, eta=51,
                 ref_left=0, ref_right=2, load_shift=8, omni=0):
        self.threshold = threshold
        self.alpha_shift = alpha_shift
        self.lambda_shift = lambda_shift
        self.eta = eta
        self.ref_left = ref_left
        self.ref_right = ref_right
        self.load_shift = load_shift
        self.omni = omni


class BinState:
    def __init__(self):
        self.ry = 256.0 * np.eye(4, dtype=complex)
        self.rn = 256.0 * np.eye(4, dtype=complex)
        self.p = np.eye(4, dtype=complex) / 256.0
        self.v = np.ones(4, dtype=complex)
        self.h = np.ones(4, dtype=complex)
        self.k = 0


class FloatMvdr:
    def __init__(self, config=None):
        self.config = config or Config()
        self.state = [BinState() for _ in range(BINS)]
        self.h_always = False

    def process(self, y, index, presence):
        config = self.config
        state = self.state[index]
        y = np.asarray(y, dtype=complex)
        absent = presence < config.threshold
        a, b, load = config.alpha_shift, config.lambda_shift, config.load_shift
        outer = np.outer(y, y.conj())

        # covariances and inverse
        state.ry += 2.0**-a * (outer - state.ry)
        if absent:
            lam = 1 - 2.0**-b
            sigma = 2.0 ** (load - b)
            u = state.p @ y
            d = (2.0**b - 1) + np.real(y.conj() @ u)
            p1 = (state.p - np.outer(u, u.conj()) / d) / lam
            q = p1[:, state.k]
            p2 = p1 - np.outer(q, q.conj()) / (1 / sigma + np.real(q[state.k]))
            state.rn = lam * state.rn + 2.0**-b * outer
            state.rn[state.k, state.k] += sigma
            state.p = (p2 + p2.conj().T) / 2
            state.k = (state.k + 1) % 4

        # power iteration and transfer function
        v = state.p @ (state.ry @ state.v)
        scale = np.max(np.abs(np.concatenate([v.real, v.imag])))
        state.v = v / scale if scale > 1e-200 else np.ones(4, dtype=complex)
        if not absent or self.h_always:
            h = state.rn @ state.v
            m = int(np.argmax(np.abs(h)))
            state.h = h / h[m]

        # weights and filter
        g = state.p @ state.h
        r = 1 / np.real(state.h.conj() @ g)
        eta = 1.0 if config.omni else config.eta / 256
        outputs = []
        for ref in (config.ref_left, config.ref_right):
            w = (1 - eta) * np.conj(state.h[ref]) * r * g
            w[ref] += eta
            outputs.append(w.conj() @ y)
        return outputs
