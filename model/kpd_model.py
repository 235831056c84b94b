# Hirson-KPD reference model

import numpy as np

FULL_WIDTH = 1920
EDGE = 4
SEAM_PIXELS = 5
ARC_LENGTH = 9
RING = 16
LANE_CTRL_RESET = 0x0000_0610
TOP_ID = 0x4B50_4431
TABLE_WORD = 0x800
CAMERAS = 4
LANES = 8


class ModelError(Exception):
    pass


def image_width(level):
    if level not in (0, 1, 2):
        raise ModelError("level %d is not allowed" % level)
    return FULL_WIDTH >> level


def beats_per_row(level):
    return image_width(level) // 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Grid registers and region index

def decode_grid(word):
    return {
        "base": word & 0xFF,
        "columns": (word >> 8) & 0xFF,
        "shift": (word >> 16) & 0xF,
        "x0": (word >> 20) & 0x7FF,
    }


def encode_grid(base, columns, shift, x0):
    return (base & 0xFF) | (columns & 0xFF) << 8 | (shift & 0xF) << 16 | (x0 & 0x7FF) << 20


def region_index(x, y, grid_word):
    grid = decode_grid(grid_word)
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    shift = grid["shift"]
    column = np.mod(x - grid["x0"], 2048) >> shift
    return np.mod(grid["base"] + (y >> shift) * grid["columns"] + column, 256)


# Region table entries

def encode_entry(offsets, jacobian, threshold, spare=0):
    # offsets are (dy, dx) pairs in 4-bit two's complement, so 7 or -8 can be
    # written on purpose to exercise the clamp
    value = 0
    for k, (dy, dx) in enumerate(offsets):
        value |= ((dy & 0xF) << 4 | (dx & 0xF)) << (8 * k)
    for i, j in enumerate(jacobian):
        value |= (j & 0xFF) << (64 + 8 * i)
    value |= (threshold & 0xFF) << 96
    value |= (spare & 0xFFFFFF) << 104
    return value


def entry_words(value):
    return [(value >> (32 * w)) & 0xFFFF_FFFF for w in range(4)]


class TableFields:
    def __init__(self, words):
        entries = [sum(int(words[e][w]) << (32 * w) for w in range(4)) for e in range(256)]
        self.dy = np.zeros((256, 8), dtype=np.int64)
        self.dx = np.zeros((256, 8), dtype=np.int64)
        self.jacobian = np.zeros((256, 4), dtype=np.int64)
        self.threshold = np.zeros(256, dtype=np.int64)
        for e, value in enumerate(entries):
            for k in range(8):
                byte = (value >> (8 * k)) & 0xFF
                self.dx[e, k] = min(max(signed(byte, 4), -EDGE), EDGE)
                self.dy[e, k] = min(max(signed(byte >> 4, 4), -EDGE), EDGE)
            for i in range(4):
                self.jacobian[e, i] = signed(value >> (64 + 8 * i), 8)
            self.threshold[e] = (value >> 96) & 0xFF


# Lane registers

class LaneConfig:
    def __init__(self, ctrl, grids, words, written):
        self.harris_k = ctrl & 0xFF
        self.score_shift = (ctrl >> 8) & 0x1F
        self.grids = list(grids)
        self.written = written.copy()
        self.fields = TableFields(words)


class LaneRegisters:
    def __init__(self, lane_id):
        self.lane_id = lane_id
        self.ctrl = LANE_CTRL_RESET
        self.grids = [0, 0, 0]
        self.words = np.zeros((256, 4), dtype=np.uint64)
        self.written = np.zeros(256, dtype=bool)
        self.staging = [0, 0, 0]
        self.in_progress = False
        self.snapshot = None

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFF_FFFF
        if address == 0x000:
            self.ctrl = data & 0x1FFF
        elif 0x001 <= address <= 0x003:
            self.grids[address - 1] = data & 0x7FFF_FFFF
        elif TABLE_WORD <= address <= 0xBFF:
            entry = (address - TABLE_WORD) >> 2
            word = address & 3
            if word < 3:
                self.staging[word] = data
            else:
                self.words[entry] = self.staging + [data]
                self.written[entry] = True
        self.snapshot = None

    def read(self, address):
        address &= 0xFFF
        if address == 0x000:
            return self.ctrl
        if 0x001 <= address <= 0x003:
            return self.grids[address - 1]
        if address == 0x004:
            return self.lane_id | int(self.in_progress) << 8
        if TABLE_WORD <= address <= 0xBFF:
            entry = (address - TABLE_WORD) >> 2
            if not self.written[entry]:
                raise ModelError("read of table entry %d that was never written" % entry)
            return int(self.words[entry, address & 3])
        return 0

    def config(self):
        if self.snapshot is None:
            self.snapshot = LaneConfig(self.ctrl, self.grids, self.words, self.written)
        return self.snapshot


# Detection arithmetic

def fast_pass(samples, centre, threshold):
    bright = (samples - centre[:, None]) > threshold[:, None]
    dark = (centre[:, None] - samples) > threshold[:, None]
    weights = np.int64(1) << np.arange(RING, dtype=np.int64)
    passed = np.zeros(len(centre), dtype=bool)
    for side in (bright, dark):
        mask = (side * weights).sum(axis=1)
        doubled = mask | (mask << RING)
        run = doubled.copy()
        for step in range(1, ARC_LENGTH):
            run &= doubled >> step
        passed |= (run & 0xFFFF) != 0
    return passed


def tensor_sums(pixels):
    # box sums of the gradient products over the inner 7 x 7 of every window
    image = pixels.astype(np.int64)
    rows, columns = image.shape
    ix = np.zeros_like(image)
    iy = np.zeros_like(image)
    ix[:, 1:-1] = image[:, 2:] - image[:, :-2]
    iy[1:-1, :] = image[2:, :] - image[:-2, :]
    sums = []
    for product in (ix * ix, iy * iy, ix * iy):
        integral = np.zeros((rows + 1, columns + 1), dtype=np.int64)
        integral[1:, 1:] = product.cumsum(axis=0).cumsum(axis=1)
        sums.append(integral)
    return sums


def box(integral, ys, us, radius=3):
    top = ys - radius
    bottom = ys + radius + 1
    left = us - radius
    right = us + radius + 1
    return integral[bottom, right] - integral[top, right] - integral[bottom, left] + integral[top, left]


def harris(sxx, syy, sxy, jacobian, k):
    a_sum = sxx >> 7
    c_sum = syy >> 7
    b_sum = sxy >> 7
    j00 = jacobian[..., 0]
    j01 = jacobian[..., 1]
    j10 = jacobian[..., 2]
    j11 = jacobian[..., 3]
    p00 = (a_sum * j00 + b_sum * j10) >> 6
    p01 = (a_sum * j01 + b_sum * j11) >> 6
    p10 = (b_sum * j00 + c_sum * j10) >> 6
    p11 = (b_sum * j01 + c_sum * j11) >> 6
    a = ((j00 * p00 + j10 * p10) >> 6) >> 4
    b = ((j00 * p01 + j10 * p11) >> 6) >> 4
    c = ((j01 * p01 + j11 * p11) >> 6) >> 4
    response = a * c - b * b - ((k * (a + c) * (a + c)) >> 8)
    terms = {"A": a_sum, "B": b_sum, "C": c_sum, "P00": p00, "P01": p01, "P10": p10,
             "P11": p11, "a": a, "b": b, "c": c, "R": response}
    return response, terms


def score_of(passed, response, score_shift):
    return np.where(passed, np.clip(response >> score_shift, 1, 255), 0)


def suppress(scores, known):
    # strictly above the neighbours before in raster order, at least equal to those after
    padded = np.pad(scores, 1)
    centre = padded[1:-1, 1:-1]
    keep = centre > 0
    for dy, dx in ((-1, -1), (-1, 0), (-1, 1), (0, -1)):
        keep &= centre > padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
    for dy, dx in ((0, 1), (1, -1), (1, 0), (1, 1)):
        keep &= centre >= padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
    known_padded = np.pad(known, 1, constant_values=True)
    decided = np.ones_like(known)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            decided &= known_padded[1 + dy:known_padded.shape[0] - 1 + dy,
                                    1 + dx:known_padded.shape[1] - 1 + dx]
    return keep, decided


class Detection:
    pass


def detect(pixels, x_first, level, config, scored, recorded, height=None, received=None):
    # pixels: rows x columns, column u is image column x_first + u. A complete
    # image gives height; an aborted one gives received = (full rows, pixels of
    # the partial row) and has no lower image edge yet.
    width = image_width(level)
    rows, columns = pixels.shape
    grid = config.grids[level]
    fields = config.fields

    # Centre candidates
    x_low = max(scored[0], EDGE)
    x_high = min(scored[1], width - 1 - EDGE)
    y_high = height - 1 - EDGE if height is not None else rows - 1
    ys, xs = np.meshgrid(np.arange(EDGE, max(y_high + 1, EDGE)), np.arange(x_low, x_high + 1),
                         indexing="ij")
    ys = ys.ravel()
    xs = xs.ravel()
    us = xs - x_first
    known = np.ones((rows, columns), dtype=bool)
    if received is not None:
        full_rows, partial = received
        complete = (ys + EDGE < full_rows) | ((ys + EDGE == full_rows) & (us + EDGE < partial))
        inside = ys < rows
        known[ys[inside & ~complete], us[inside & ~complete]] = False
        ys = ys[complete]
        xs = xs[complete]
        us = us[complete]

    # Region entries
    regions = region_index(xs, ys, grid)
    if not np.all(config.written[regions]):
        missing = sorted(set(regions[~config.written[regions]].tolist()))
        raise ModelError("centres use table entries never written: %s" % missing)

    # Segment test
    dy = fields.dy[regions]
    dx = fields.dx[regions]
    ring_y = np.concatenate([ys[:, None] + dy, ys[:, None] - dy], axis=1)
    ring_x = np.concatenate([us[:, None] + dx, us[:, None] - dx], axis=1)
    samples = pixels[ring_y, ring_x].astype(np.int64)
    centre = pixels[ys, us].astype(np.int64)
    passed = fast_pass(samples, centre, fields.threshold[regions])

    # Harris response and score
    sxx, syy, sxy = tensor_sums(pixels)
    response, _ = harris(box(sxx, ys, us), box(syy, ys, us), box(sxy, ys, us),
                         fields.jacobian[regions], config.harris_k)
    scores = np.zeros((rows, columns), dtype=np.int64)
    scores[ys, us] = score_of(passed, response, config.score_shift)

    # Suppression
    if received is not None and rows > 0:
        known = np.vstack([known, np.zeros((1, columns), dtype=bool)])
        scores_nms = np.vstack([scores, np.zeros((1, columns), dtype=np.int64)])
        keep, decided = suppress(scores_nms, known)
        keep = keep[:-1]
        decided = decided[:-1]
        known = known[:-1]
    else:
        keep, decided = suppress(scores, known)
    columns_x = np.arange(columns) + x_first
    in_range = (columns_x >= recorded[0]) & (columns_x <= recorded[1])
    hits = keep & decided & in_range[None, :]
    key_y, key_u = np.nonzero(hits)

    result = Detection()
    result.scores = scores
    result.known = known
    result.regions_read = set(regions.tolist())
    result.keypoints = [(int(y), int(u + x_first), int(scores[y, u]),
                         int(region_index(u + x_first, y, grid)))
                        for y, u in zip(key_y, key_u)]
    return result


# Records

def keypoint_record(lane_id, level, x, y, score, region):
    return (lane_id & 7) << 61 | (level & 3) << 59 | (x & 0x7FF) << 48 | (y & 0x7FF) << 37 \
        | (score & 0xFF) << 29 | (region & 0xFF) << 5


def end_record(lane_id, level, height):
    return (lane_id & 7) << 61 | (level & 3) << 59 | ((height - 1) & 0x7FF) << 37 | 1 << 3


def decode_record(record):
    return {
        "lane": record >> 61 & 7,
        "level": record >> 59 & 3,
        "x": record >> 48 & 0x7FF,
        "y": record >> 37 & 0x7FF,
        "score": record >> 29 & 0xFF,
        "reserved": (record >> 13 & 0xFFFF) | (record >> 4 & 1) << 16 | (record & 7) << 17,
        "region": record >> 5 & 0xFF,
        "end": record >> 3 & 1,
    }


# Lane

def lane_geometry(lane_id, level):
    width = image_width(level)
    half = width // 2
    if lane_id & 1 == 0:
        return {"x_first": 0, "columns": half + SEAM_PIXELS,
                "scored": (EDGE, half), "recorded": (EDGE, half - 1)}
    return {"x_first": half - SEAM_PIXELS, "columns": half + SEAM_PIXELS,
            "scored": (half - 1, width - 1 - EDGE), "recorded": (half, width - 1 - EDGE)}


def whole_image(pixels, level, config):
    width = image_width(level)
    result = detect(pixels, 0, level, config, (EDGE, width - 1 - EDGE),
                    (EDGE, width - 1 - EDGE), height=pixels.shape[0])
    return result.keypoints


class LaneImage:
    def __init__(self, lane_id, level, config):
        self.lane_id = lane_id
        self.level = level
        self.config = config
        self.geometry = lane_geometry(lane_id, level)
        self.rows = []
        self.row = []
        self.beats_in_row = 0

    def add(self, data, seam):
        pixels = [(data >> (8 * i)) & 0xFF for i in range(8)]
        right = self.lane_id & 1
        if seam:
            if (right and self.beats_in_row != 0) or (not right and self.beats_in_row != beats_per_row(self.level)):
                raise ModelError("lane %d: seam beat out of place" % self.lane_id)
            pixels = pixels[3:] if right else pixels[:SEAM_PIXELS]
        self.row.extend(pixels)
        self.beats_in_row += 1

    def end_row(self):
        if len(self.row) != self.geometry["columns"]:
            raise ModelError("lane %d: row of %d pixels" % (self.lane_id, len(self.row)))
        self.rows.append(self.row)
        self.row = []
        self.beats_in_row = 0

    def finish(self, complete):
        columns = self.geometry["columns"]
        full_rows = len(self.rows)
        partial = len(self.row)
        lines = self.rows + ([self.row + [0] * (columns - partial)] if partial else [])
        pixels = np.array(lines, dtype=np.uint8).reshape(len(lines), columns)
        height = full_rows if complete else None
        received = None if complete else (full_rows, partial)
        result = detect(pixels, self.geometry["x_first"], self.level, self.config,
                        self.geometry["scored"], self.geometry["recorded"],
                        height=height, received=received)
        result.level = self.level
        result.height = height
        result.received = received
        result.pixels = pixels
        result.records = [keypoint_record(self.lane_id, self.level, x, y, score, region)
                          for y, x, score, region in result.keypoints]
        if complete:
            result.records.append(end_record(self.lane_id, self.level, height))
        return result


class Lane:
    def __init__(self, lane_id, registers=None):
        self.lane_id = lane_id
        self.registers = registers if registers is not None else LaneRegisters(lane_id)
        self.image = None
        self.images = []

    def beat(self, data, sof, eol, eoi, seam, level):
        if sof:
            if self.image is not None:
                self.images.append(self.image.finish(complete=False))
            self.image = LaneImage(self.lane_id, level, self.registers.config())
        if self.image is None:
            return
        self.image.add(data, seam)
        if eol or eoi:
            self.image.end_row()
        if eoi:
            self.images.append(self.image.finish(complete=True))
            self.image = None
        self.registers.in_progress = self.image is not None

    def run(self, beats):
        for beat in beats:
            self.beat(*beat)
        return self.records()

    def records(self):
        return [record for image in self.images for record in image.records]


def step_cycles(level, height):
    width = image_width(level)
    columns = width // 2 + SEAM_PIXELS
    return 8 * columns + (height - 8) * (2 * width - 4) + columns


# Top

class Stripe:
    def __init__(self):
        self.active = False
        self.row = 0
        self.beat = 0
        self.level = 0
        self.rows_done = 0


class Camera:
    def __init__(self):
        self.in_step = False
        self.left = Stripe()
        self.right = Stripe()
        self.right_taken = False
        self.right_done = True
        self.last_row = None


class Top:
    def __init__(self):
        self.lanes = [LaneRegisters(i) for i in range(LANES)]
        self.status = 0
        self.cameras = [Camera() for _ in range(CAMERAS)]
        self.lane_beats = [[] for _ in range(LANES)]
        self.errors = []
        self.discarded = 0

    # APB
    def apb_write(self, address, data):
        address &= 0xFFFF
        if address & ~3 == 0x0004:
            self.status &= ~data & 0xF
        elif 0x4000 <= address <= 0x7FFF:
            self.lanes[(address >> 11) & 7].write((address >> 2) & 0x1FF, data)
        elif address >= 0x8000:
            self.lanes[(address >> 12) & 7].write(TABLE_WORD + ((address >> 2) & 0x3FF), data)

    def apb_read(self, address):
        address &= 0xFFFF
        if address & ~3 == 0x0000:
            return TOP_ID
        if address & ~3 == 0x0004:
            return self.status
        if 0x4000 <= address <= 0x7FFF:
            return self.lanes[(address >> 11) & 7].read((address >> 2) & 0x1FF)
        if address >= 0x8000:
            return self.lanes[(address >> 12) & 7].read(TABLE_WORD + ((address >> 2) & 0x3FF))
        return 0

    # Stream
    def error(self, camera, index, reason):
        state = self.cameras[camera]
        self.status |= 1 << camera
        self.errors.append((index, camera, reason))
        state.in_step = False
        state.left.active = False
        state.right.active = False
        state.right_taken = False

    def send(self, lane, data, sof=0, eol=0, eoi=0, seam=0, level=0):
        self.lane_beats[lane].append((data, sof, eol, eoi, seam, level))

    def stream(self, beats):
        for index, (data, dest, user, last) in enumerate(beats):
            self.source_beat(index, data, dest, user, last)

    def source_beat(self, index, data, dest, user, last):
        camera = dest >> 1
        half = dest & 1
        state = self.cameras[camera]
        sof = user & 1
        eoi = (user >> 1) & 1
        level = (user >> 2) & 3

        # Resynchronise on a left start of image
        if not state.in_step:
            if half == 0 and sof:
                state.in_step = True
                state.right_done = True
                state.right_taken = False
            else:
                self.discarded += 1
                return

        if half == 0:
            self.left_beat(index, camera, state, data, sof, eoi, level, last)
        else:
            self.right_beat(index, camera, state, data, sof, eoi, level, last)

    def left_beat(self, index, camera, state, data, sof, eoi, level, last):
        left = state.left
        if not left.active:
            if not sof:
                return self.error(camera, index, "left image without start")
            if not state.right_done:
                return self.error(camera, index, "left start before right finished")
            if level == 3:
                return self.error(camera, index, "level 3")
            left.active = True
            left.level = level
            left.row = 0
            left.beat = 0
            left.rows_done = 0
            state.last_row = None
            state.right.active = False
            state.right.rows_done = 0
            state.right_done = False
        elif sof:
            return self.error(camera, index, "left start inside an image")

        count = beats_per_row(left.level)
        row_end = left.beat == count - 1
        if last != row_end:
            return self.error(camera, index, "left tlast by count")
        if eoi and not row_end:
            return self.error(camera, index, "left end of image inside a row")
        right = state.right
        if left.row >= 1 and left.beat == 0:
            started = right.rows_done >= left.row or (
                right.active and right.row == left.row - 1 and right.beat > 0)
            if not started:
                return self.error(camera, index, "left row starts before right started the previous one")
        if row_end and left.row >= 1 and right.rows_done < left.row:
            return self.error(camera, index, "left row ends before right finished the previous one")

        lane = 2 * camera
        first = left.row == 0 and left.beat == 0
        self.send(lane, data, sof=int(first), level=left.level)
        if row_end:
            self.send(lane + 1, data, sof=int(left.row == 0), seam=1, level=left.level)
            left.rows_done += 1
            if eoi:
                state.last_row = left.row
                left.active = False
            left.row += 1
            left.beat = 0
        else:
            left.beat += 1

    def right_beat(self, index, camera, state, data, sof, eoi, level, last):
        right = state.right
        left = state.left
        if not state.right_taken:
            if not sof:
                self.discarded += 1
                return
            state.right_taken = True
        if not right.active:
            if not sof:
                return self.error(camera, index, "right image without start")
            if state.right_done:
                return self.error(camera, index, "right start before left image")
            if level == 3 or level != left.level:
                return self.error(camera, index, "right level differs")
            right.active = True
            right.level = level
            right.row = 0
            right.beat = 0
        elif sof:
            return self.error(camera, index, "right start inside an image")

        count = beats_per_row(right.level)
        row_end = right.beat == count - 1
        if left.rows_done <= right.row:
            return self.error(camera, index, "right row before left finished it")
        if last != row_end:
            return self.error(camera, index, "right tlast by count")
        if eoi and (not row_end or state.last_row is None or right.row != state.last_row):
            return self.error(camera, index, "right end of image on a wrong row")

        lane = 2 * camera
        final_row = state.last_row is not None and right.row == state.last_row
        if right.beat == 0:
            self.send(lane, data, eol=1, eoi=int(final_row), seam=1, level=right.level)
        self.send(lane + 1, data, eol=int(row_end), eoi=int(row_end and final_row), level=right.level)
        if row_end:
            right.rows_done += 1
            right.row += 1
            right.beat = 0
            if final_row:
                right.active = False
                state.right_done = True
        else:
            right.beat += 1

    def run(self, beats):
        self.stream(beats)
        results = []
        for lane_id in range(LANES):
            lane = Lane(lane_id, self.lanes[lane_id])
            lane.run(self.lane_beats[lane_id])
            results.append(lane)
        return results
