#!/usr/bin/env python3
# Reference model self-test

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import kpd_model as km  # noqa: E402
import make_cases as mc  # noqa: E402

failures = []
checks = 0


def check(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)
        print("  FAIL %s" % message)


def registers(entry, ctrl=km.LANE_CTRL_RESET, grid=0, lane_id=0):
    result = km.LaneRegisters(lane_id)
    result.write(0x000, ctrl)
    for level in range(3):
        result.write(0x001 + level, grid)
    for number in range(256):
        for word, data in enumerate(km.entry_words(entry)):
            result.write(km.TABLE_WORD + 4 * number + word, data)
    return result


def window_with_ring(centre, values):
    # 9 x 9 window of a level-2 image whose ring samples take the given values
    pixels = np.full((9, 9), centre, dtype=np.uint8)
    for k, value in enumerate(values):
        dy, dx = mc.CIRCLE[k]
        pixels[4 + dy, 4 + dx] = value
    return pixels


def test_fast():
    print("FAST segment test")
    centre = np.array([100])
    threshold = np.array([20])

    # Arcs starting at sample 12 wrap through sample 0
    for side, value in (("bright", 121), ("dark", 79)):
        for length, expected in ((8, False), (9, True)):
            samples = np.full((1, 16), 100)
            for i in range(length):
                samples[0, (12 + i) % 16] = value
            got = bool(km.fast_pass(samples, centre, threshold)[0])
            check(got == expected, "%s arc of %d wrapping: pass %s, expected %s" % (side, length, got, expected))

    # A difference equal to the threshold is neither bright nor dark
    samples = np.full((1, 16), 120)
    check(not km.fast_pass(samples, centre, threshold)[0], "difference equal to t counted as bright")

    # Eight bright and one dark in a row is no arc
    samples = np.full((1, 16), 100)
    samples[0, 0:8] = 121
    samples[0, 8] = 79
    check(not km.fast_pass(samples, centre, threshold)[0], "mixed arc of 9 passed")

    # Through the window: samples 8 to 15 are mirrors of 0 to 7
    entry = km.encode_entry(mc.CIRCLE[:8], [64, 0, 0, 64], 20)
    config = registers(entry).config()
    for start, length, expected in ((5, 9, True), (13, 9, True), (13, 8, False)):
        values = [100] * 16
        for i in range(length):
            values[(start + i) % 16] = 160
        pixels = window_with_ring(100, values)
        result = km.detect(pixels, 0, 2, config, (4, 4), (4, 4), height=9)
        got = result.scores[4, 4] > 0
        check(got == expected, "window arc from %d of %d: pass %s" % (start, length, got))

    # Offset components beyond 4 are clamped: code 7 reads column +4
    clamp_entry = km.encode_entry([(0, 7)] + mc.CIRCLE[1:8], [64, 0, 0, 64], 20)
    fields = km.TableFields([km.entry_words(clamp_entry)] * 256)
    check(fields.dx[0, 0] == 4 and fields.dy[0, 0] == 0, "offset code 7 not clamped to 4")
    clamp_entry = km.encode_entry([(-8, 0)] + mc.CIRCLE[1:8], [64, 0, 0, 64], 20)
    fields = km.TableFields([km.entry_words(clamp_entry)] * 256)
    check(fields.dy[0, 0] == -4, "offset code -8 not clamped to -4")


def test_harris():
    print("Harris response on a ramp")
    # I = 20x + 11(8 - y): Ix = 40 and Iy = -22 at all 49 inner positions.
    # Sxx = 78400, Syy = 23716, Sxy = -43120, so A = 612, C = 185 and
    # B = floor(-336.875) = -337. With J = [[64, -16], [8, 64]]:
    # P00 = (39168 - 2696) >> 6 = 569, P01 = (-9792 - 21568) >> 6 = -490,
    # P10 = (-21568 + 1480) >> 6 = -314, P11 = (5392 + 11840) >> 6 = 269,
    # a = (33904 >> 6) >> 4 = 33, b = (-29208 >> 6) >> 4 = -457 >> 4 = -29,
    # c = (25056 >> 6) >> 4 = 24, R = 792 - 841 - (16 * 57 * 57 >> 8) = -252
    ys, xs = np.mgrid[0:9, 0:9]
    pixels = (20 * xs + 11 * (8 - ys)).astype(np.uint8)
    sxx, syy, sxy = km.tensor_sums(pixels)
    centre_y = np.array([4])
    centre_x = np.array([4])
    sums = [int(km.box(s, centre_y, centre_x)[0]) for s in (sxx, syy, sxy)]
    check(sums == [78400, 23716, -43120], "tensor sums %s" % sums)
    jacobian = np.array([[64, -16, 8, 64]])
    response, terms = km.harris(np.array([78400]), np.array([23716]), np.array([-43120]), jacobian, 16)
    expected = {"A": 612, "B": -337, "C": 185, "P00": 569, "P01": -490, "P10": -314, "P11": 269,
                "a": 33, "b": -29, "c": 24, "R": -252}
    for name, value in expected.items():
        check(int(terms[name][0]) == value, "%s = %d, worked value %d" % (name, int(terms[name][0]), value))

    # Score clamps to 1 and 255, shift is a floor
    scores = km.score_of(np.array([True, True, True, True, False]),
                         np.array([-252, 6400, 6463, 100000, 6400]), 6)
    check(scores.tolist() == [1, 100, 100, 255, 0], "scores %s" % scores.tolist())


def test_suppression():
    print("suppression and plateaus")
    scores = np.zeros((6, 7), dtype=np.int64)
    scores[1:3, 2:4] = 7
    keep, _ = km.suppress(scores, np.ones_like(scores, dtype=bool))
    check(list(zip(*np.nonzero(keep))) == [(1, 2)], "2 x 2 plateau gives %s" % list(zip(*np.nonzero(keep))))

    scores = np.zeros((6, 7), dtype=np.int64)
    scores[1, 4] = 9
    scores[2, 3] = 9
    keep, _ = km.suppress(scores, np.ones_like(scores, dtype=bool))
    check(list(zip(*np.nonzero(keep))) == [(1, 4)], "diagonal pair gives %s" % list(zip(*np.nonzero(keep))))

    scores = np.zeros((6, 7), dtype=np.int64)
    scores[3, 1:6] = [3, 5, 5, 4, 8]
    scores[4, 5] = 8
    keep, _ = km.suppress(scores, np.ones_like(scores, dtype=bool))
    check(list(zip(*np.nonzero(keep))) == [(3, 2), (3, 5)], "row run gives %s" % list(zip(*np.nonzero(keep))))


def test_region():
    print("region index and registers")
    grid = km.encode_grid(250, 5, 3, 100)
    # 250 + (17 >> 3) * 5 + (((40 - 100) mod 2048) >> 3) = 250 + 10 + 248 = 508 -> 252
    check(int(km.region_index(40, 17, grid)) == 252, "region (40, 17)")
    check(int(km.region_index(100, 0, grid)) == 250, "region (100, 0)")
    # (99 - 100) mod 2048 = 2047, >> 3 = 255, 250 + 255 = 505 -> 249
    check(int(km.region_index(99, 0, grid)) == 249, "region (99, 0)")
    check(int(km.region_index(1919, 2046, km.encode_grid(0, 255, 0, 2047))) == (2046 * 255 + 1920) % 256,
          "region with shift 0")

    lane = km.LaneRegisters(5)
    check(lane.read(0x000) == 0x610, "LANE_CTRL reset")
    check(lane.read(0x004) == 5, "LANE_STATUS lane_id")
    lane.write(0x002, 0xFFFF_FFFF)
    check(lane.read(0x002) == 0x7FFF_FFFF, "GRID_L1 width")
    for word, data in enumerate((1, 2, 3, 4)):
        lane.write(0x800 + 4 * 9 + word, data)
    lane.write(0x800 + 4 * 10 + 3, 8)
    check([lane.read(0x800 + 4 * 10 + w) for w in range(4)] == [1, 2, 3, 8], "word 3 alone takes the staging")
    lane.write(0x800 + 4 * 9, 77)
    check(lane.read(0x800 + 4 * 9) == 1, "word 0 without word 3 reached the table")


def seam_camera(rng, level, height, ctrl):
    width = km.image_width(level)
    image = mc.background(rng, height, width)
    mc.scatter(rng, image, 30)
    mc.seam_features(rng, image, width // 2, range(4, height - 5, 3))
    table = mc.random_table(rng)
    grids = [km.encode_grid(5, 9, 6, 3)] * 3
    return mc.Camera(0, [(level, mc.finish(image))], ctrl, grids, table)


def run_camera(cameras, beats):
    top = km.Top()
    for camera in cameras:
        for half in range(2):
            top.lanes[2 * camera.camera + half] = mc.full_registers(
                2 * camera.camera + half, camera.ctrl, camera.grids, camera.table)
    return top, top.run(beats)


def test_seam():
    print("seam: per-lane records equal the whole image")
    rng = np.random.default_rng(11)
    seen = set()
    for trial in range(6):
        camera = seam_camera(rng, 2, 16, 0x0510)
        beats, _ = mc.build([camera])
        top, lanes = run_camera([camera], beats)
        check(top.status == 0, "seam stream gave order errors %s" % top.errors)
        registers_full = mc.full_registers(0, camera.ctrl, camera.grids, camera.table)
        expected = km.whole_image(camera.images[0][1], 2, registers_full.config())
        got = lanes[0].images[0].keypoints + lanes[1].images[0].keypoints
        check(sorted(got) == sorted(expected), "trial %d: lanes %d keypoints, whole image %d"
              % (trial, len(got), len(expected)))
        seen |= {x for _, x, _, _ in expected if 238 <= x <= 241}
        check(all(x <= 239 for _, x, _, _ in lanes[0].images[0].keypoints), "left lane beyond column 239")
        check(all(x >= 240 for _, x, _, _ in lanes[1].images[0].keypoints), "right lane before column 240")
    check(len(seen) >= 3, "seam columns covered only %s" % sorted(seen))

    # Lane flags built by the top
    left = top.lane_beats[0]
    right = top.lane_beats[1]
    check(len(left) == len(right) == 31 * 16, "lane beat counts %d %d" % (len(left), len(right)))
    check(left[0][1] == 1 and left[30][4] == 1 and left[30][2] == 1, "left row 0 flags")
    check(right[0][1] == 1 and right[0][4] == 1 and right[30][2] == 1, "right row 0 flags")
    check(left[-1][3] == 1 and right[-1][3] == 1, "end of image flags")


def test_order_error():
    print("stripe order error and resynchronisation")
    rng = np.random.default_rng(12)
    images = []
    for height in (10, 10, 9):
        image = mc.background(rng, height, 480)
        mc.scatter(rng, image, 20)
        images.append((2, mc.finish(image)))
    table = mc.random_table(rng)
    grids = [km.encode_grid(5, 9, 6, 3)] * 3
    camera = mc.Camera(0, images, 0x0610, grids, table)
    beats, marks = mc.build([camera])

    # A clean stream gives no error and three complete images per lane
    top, lanes = run_camera([camera], beats)
    check(top.status == 0 and not top.errors, "clean stream flagged")
    check(len(lanes[0].images) == 3 and len(lanes[1].images) == 3, "clean stream images")
    clean = [[image.records for image in lanes[lane_id].images[1:]] for lane_id in (0, 1)]

    # Move the right stripe's first beat of row 3 of the first image ahead of
    # the left's last beat of row 3. The first image is cut, the camera takes
    # up the second image again.
    moved = marks[(0, 0, 4, 0)]
    early = marks[(0, 0, 3, 29)] + 1
    broken = beats[:early] + [beats[moved]] + beats[early:moved] + beats[moved + 1:]
    top, lanes = run_camera([camera], broken)
    check(top.status == 0x1, "TOP_STATUS %x after the error" % top.status)
    check(len(top.errors) == 1 and top.errors[0][0] == early, "errors %s" % top.errors)
    check(top.errors[0][2] == "right row before left finished it", "error kind %s" % top.errors[0][2])
    for lane_id in (0, 1):
        complete = [image for image in lanes[lane_id].images if image.height is not None]
        check(len(complete) == 2, "lane %d: %d complete images after the error" % (lane_id, len(complete)))
        check([image.records for image in lanes[lane_id].images[1:]] == clean[lane_id],
              "lane %d: images after resynchronising differ" % lane_id)
        cut = lanes[lane_id].images[0]
        check(cut.height is None and not any(r >> 3 & 1 for r in cut.records),
              "lane %d: the cut image ended normally" % lane_id)

    # Write 1 to clear, other bits untouched
    top.status = 0x5
    top.apb_write(0x0004, 0x1)
    check(top.apb_read(0x0004) == 0x4, "TOP_STATUS write 1 to clear")
    check(top.apb_read(0x0000) == km.TOP_ID, "TOP_ID")

    # Beats before the first left start of image are discarded
    top, lanes = run_camera([camera], beats[marks[(0, 0, 2, 0)]:])
    check(top.status == 0, "a stream joined mid-image raised an error")
    check(len(lanes[0].images) == 2 and len(lanes[1].images) == 2, "joined stream images")


def test_abort():
    print("pix_sof in mid-image")
    rng = np.random.default_rng(13)
    camera = seam_camera(rng, 2, 12, 0x0610)
    beats, _ = mc.build([camera])
    top, lanes = run_camera([camera], beats)
    stream = top.lane_beats[0]
    cut = stream[:31 * 7 + 12] + stream
    lane = km.Lane(0, top.lanes[0])
    records = lane.run(cut)
    check(len(lane.images) == 2 and lane.images[0].height is None, "abort images")
    check(records[-len(lanes[0].records()):] == lanes[0].records(), "image after abort differs")
    check(sum(r >> 3 & 1 for r in records) == 1, "end-of-image records after abort")


def main():
    for test in (test_fast, test_harris, test_suppression, test_region, test_seam, test_order_error, test_abort):
        test()
    print("%d checks, %d failed" % (checks, len(failures)))
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
