import random
import struct

WORDS = ("crate barrel lamp door window tree rock fence wall floor stair rail pipe vent "
         "cable sign bench table chair shelf locker console panel screen pillar arch "
         "bridge tower tank truck drone turret beacon relay pump valve gear").split()
MATERIALS = ("wood_old wood_new metal_rust metal_paint concrete brick glass plastic "
             "rubber fabric stone_moss stone_dry water foliage").split()
ZONES = "dock yard hangar tunnel plaza market station harbor ridge canyon".split()
PHRASES = ("Start new game|Continue|Load game|Options|Quit to desktop|Press any key|"
           "Objective updated|Mission failed|Checkpoint reached|Inventory full|"
           "Not enough power|Door is locked|Find the keycard|Return to the dock|"
           "Signal lost|Reconnecting|Saving, do not turn off the console|"
           "Select a difficulty|Invert vertical look|Subtitles|Master volume|"
           "Restore defaults|Apply changes|Discard changes|Back").split("|")
LANGUAGES = "en fr de es it pt pl ru".split()


def scene(rng, size):
    """Scene description text."""
    lines = []
    node = rng.randrange(1000)
    while sum(len(line) for line in lines) < size:
        word = rng.choice(WORDS)
        zone = rng.choice(ZONES)
        node += rng.randrange(1, 4)
        lines.append('node "%s_%03d" {\n' % (word, node))
        lines.append('  mesh "props/%s/%s_%s.msh";\n' % (zone, word, rng.choice("abcd")))
        lines.append("  asset %064x;\n" % rng.getrandbits(256))
        lines.append("  lightmap %d %056x;\n" % (rng.randrange(64), rng.getrandbits(224)))
        lines.append("  position %.3f %.3f %.3f;\n" % (
            rng.uniform(-200, 200), rng.choice([0.0, 0.0, rng.uniform(0, 12)]),
            rng.uniform(-200, 200)))
        lines.append("  rotation 0 %d 0;\n" % rng.choice([0, 90, 180, 270, rng.randrange(360)]))
        if rng.random() < 0.5:
            lines.append("  scale %.2f;\n" % rng.choice([1.0, 1.0, 0.5, 2.0, rng.uniform(0.5, 2)]))
        lines.append('  material "%s";\n' % rng.choice(MATERIALS))
        if rng.random() < 0.3:
            lines.append("  collision %s;\n" % rng.choice(["box", "mesh", "none", "capsule"]))
        lines.append("}\n")
    return "".join(lines).encode()[:size]


def mesh(rng, size):
    """Vertex records: quantized position, packed normal, uv, then an index run."""
    out = bytearray()
    x, y, z = (rng.randrange(-2000, 2000) for _ in range(3))
    u, v = rng.randrange(4096), rng.randrange(4096)
    recent = []
    while len(out) < size:
        if recent and rng.random() < 0.36:
            out += rng.choice(recent[-6:])
            continue
        if rng.random() < 0.05:
            for k in range(rng.randrange(4, 16)):
                base = rng.randrange(0, 600)
                out += struct.pack("<HHH", base, base + 1, base + 2 + (k & 1))
            continue
        x += 16 if rng.random() < 0.85 else rng.randrange(-24, 25)
        y += 0 if rng.random() < 0.9 else rng.randrange(-8, 9)
        z += 0 if rng.random() < 0.85 else rng.randrange(-24, 25)
        u = (u + (16 if rng.random() < 0.9 else rng.randrange(64))) & 4095
        v = (v + (0 if rng.random() < 0.9 else rng.randrange(64))) & 4095
        normal = rng.choice([(0, 127, 0), (0, 127, 0), (0, 127, 0), (127, 0, 0),
                             (rng.randrange(-127, 128), rng.randrange(0, 128), 0)])
        vertex = struct.pack("<hhhbbbBHH", x, y, z, *normal, 255, u, v)
        recent.append(vertex)
        out += vertex
    return bytes(out[:size])


def strings(rng, size):
    """Localization string table."""
    lines = []
    key = rng.randrange(100, 900)
    while sum(len(line) for line in lines) < size:
        key += rng.randrange(1, 6)
        phrase = rng.choice(PHRASES)
        if rng.random() < 0.4:
            phrase = "%s (%d/%d)" % (phrase, rng.randrange(1, 10), rng.randrange(10, 20))
        lines.append("UI_%s_%04d\t%s\t%040x\t%s\n" % (rng.choice(ZONES).upper(), key,
                                                      rng.choice(LANGUAGES), rng.getrandbits(160),
                                                      phrase))
    return "".join(lines).encode()[:size]


def animation(rng, size):
    """Keyframe tracks: bone, time, quantized rotation and translation."""
    out = bytearray()
    bone = 0
    while len(out) < size:
        bone = (bone + 1) % 64
        out += struct.pack("<HH", 0xA11E, bone)
        time = 0
        quat = [rng.randrange(-32767, 32768) for _ in range(4)]
        for _ in range(rng.randrange(6, 24)):
            time += rng.choice([1, 1, 2, 4])
            if rng.random() < 0.4:
                out += struct.pack("<H4h", time, *quat)
                continue
            moving = rng.randrange(4)
            quat[moving] = max(-32767, min(32767, quat[moving] + rng.choice([64, -64, 128])))
            out += struct.pack("<H4h", time, *quat)
            if rng.random() < 0.4:
                out += struct.pack("<3h", 0, rng.randrange(-64, 64), 0)
    return bytes(out[:size])


def material(rng, size):
    """Material definitions in a JSON-like text."""
    parts = []
    while sum(len(part) for part in parts) < size:
        name = "%s_%s" % (rng.choice(MATERIALS), rng.choice(WORDS))
        identity = rng.getrandbits(256)
        source = rng.getrandbits(256)
        revision = rng.getrandbits(256)
        shader = rng.choice(["opaque", "masked", "blend", "terrain"])
        roughness = rng.random()
        metal = rng.choice([0.0, 1.0])
        tiling = (rng.choice([1, 2, 4]), rng.choice([1, 2, 4]))
        flags = rng.sample(["two_sided", "cast_shadow", "decal", "wet", "emissive"],
                           rng.randrange(0, 3))
        parts.append('{"id": "%064x", "source": "%064x", "name": "%s", "revision": "%064x", '
                     '"shader": "%s", "albedo": "tex/%s_d.tex", "normal": "tex/%s_n.tex", '
                     '"roughness": %.4f, "metal": %.1f, "tiling": [%d, %d], "flags": [%s]},\n'
                     % (identity, source, name, revision, shader, name, name, roughness, metal,
                        *tiling, ", ".join('"%s"' % flag for flag in flags)))
    return "".join(parts).encode()[:size]


def tiles(rng, size):
    """Terrain tiles: header then delta-coded heights."""
    out = bytearray()
    while len(out) < size:
        out += struct.pack("<4sHHf", b"TILE", rng.randrange(256), rng.randrange(256),
                           rng.choice([0.0, 0.5, 1.0]))
        height = rng.randrange(0, 200)
        for _ in range(rng.randrange(32, 128)):
            if rng.random() < 0.6:
                delta = 0
            else:
                delta = rng.choice([-1, 1, -2, 2, rng.randrange(-8, 9)])
            height = max(0, min(255, height + delta))
            out.append(height)
            if rng.random() < 0.1:
                out += bytes([height]) * rng.randrange(2, 12)
    return bytes(out[:size])


def particles(rng, size):
    """Particle emitter settings in ini style."""
    lines = []
    while sum(len(line) for line in lines) < size:
        word = rng.choice(WORDS)
        effect = rng.choice(["smoke", "spark", "dust", "steam", "fire"])
        seed = rng.getrandbits(192)
        owner = rng.getrandbits(256)
        lines.append("[emitter.%s_%s]\nseed = %048x\nowner = %064x\n" % (word, effect, seed, owner))
        for key in rng.sample(["rate", "lifetime", "speed", "spread", "size_start", "size_end",
                               "gravity", "drag", "color_start", "color_end", "texture"], 7):
            if key.startswith("color"):
                value = "%d %d %d %d" % tuple(rng.choice([0, 64, 128, 255]) for _ in range(4))
            elif key == "texture":
                value = "fx/%s.tex" % rng.choice(["puff", "ember", "streak", "flare"])
            else:
                value = "%.4f" % rng.choice([0.0, 0.5, rng.uniform(0, 50), rng.uniform(0, 50)])
            lines.append("%s = %s\n" % (key, value))
        lines.append("\n")
    return "".join(lines).encode()[:size]


def audio(rng, size):
    """Sound bank entries: fixed header fields and an ADPCM-like payload."""
    out = bytearray()
    while len(out) < size:
        name = ("%s_%s_%02d" % (rng.choice(ZONES), rng.choice(["step", "hit", "amb", "door"]),
                                rng.randrange(40))).encode()
        out += struct.pack("<4sIHHB", b"SND ", rng.choice([22050, 44100, 48000]),
                           rng.choice([1, 2]), 16, len(name)) + name
        level = rng.randrange(16)
        for _ in range(rng.randrange(40, 160)):
            level = max(0, min(15, level + rng.choice([-1, 0, 0, 0, 0, 0, 0, 1])))
            out.append((level << 4) | (level if rng.random() < 0.86 else rng.randrange(16)))
    return bytes(out[:size])


KINDS = [scene, mesh, strings, animation, material, tiles, particles, audio]


def record(kind, seed, size):
    return KINDS[kind](random.Random(seed), size)
